#!/usr/bin/env python3
# Sign-off's hold slack against the flow's, endpoint by endpoint
# usage: hold_correlation.py FLOW_TSV SIGNOFF_TIMING_DIR [NEAR_PS]

import sys

flow_path, timing_dir = sys.argv[1:3]
near = float(sys.argv[3]) if len(sys.argv) > 3 else 40.0

flow = {}
with open(flow_path) as lines:
    for line in lines:
        pin, slack = line.rstrip("\n").split("\t")
        flow[pin] = float(slack)

# worst hold slack per endpoint over both modes and three corners, in ps
signoff = {}
for mode in ("func", "shift"):
    for corner in ("FF", "TT", "SS"):
        with open(f"{timing_dir}/{mode}/{corner}/sta.tsv") as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] != ["slack", "min", "hold"]:
                    continue
                pin, slack = fields[5], float(fields[4]) * 1000.0
                if pin not in signoff or slack < signoff[pin][0]:
                    signoff[pin] = (slack, mode, corner)

pairs = [(signoff[pin][0] - flow[pin], flow[pin], signoff[pin][0], pin) for pin in signoff if pin in flow]
if not pairs or len(pairs) < 0.9 * len(signoff):
    sys.exit(f"FAIL only {len(pairs)} of {len(signoff)} sign-off endpoints found in the flow's list")


def quantiles(rows, label):
    losses = sorted(row[0] for row in rows)
    count = len(losses)
    print(f"{label}: {count} endpoints, sign-off minus flow: worst {losses[0]:.1f} ps, "
          f"0.1% {losses[count // 1000]:.1f}, 1% {losses[count // 100]:.1f}, median {losses[count // 2]:.1f}")


print(f"{len(pairs)} endpoints in both lists ({len(flow)} in the flow's, {len(signoff)} in sign-off's)")
quantiles(pairs, "all")
close = [row for row in pairs if row[1] < near]
quantiles(close, f"flow slack under {near:.0f} ps")
quantiles([row for row in close if "u_macro/" in row[3]], "  SRAM inputs")
quantiles([row for row in close if "u_macro/" not in row[3]], "  flops")
quantiles([row for row in close if row[3].endswith("/SI")], "  scan inputs")
print("worst losses:")
for loss, flow_slack, signoff_slack, pin in sorted(close)[:8]:
    print(f"  {loss:6.1f}  flow {flow_slack:6.1f}  sign-off {signoff_slack:6.1f}  {pin}")
