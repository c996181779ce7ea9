#!/usr/bin/env python3
# Scan chains of a netlist, traced from scan_in to scan_out through SI pins
# usage: scan_trace.py NETLIST REPORT INCLUDE [LONGEST]

import os
import re
import sys

import netlist as reader

SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB|INV)")

netlist_path, report_path, include_path = sys.argv[1:4]
longest = int(sys.argv[4]) if len(sys.argv) > 4 else 420
failures = []
too_long = []

try:
    design = reader.read(netlist_path)
except (OSError, reader.NetlistError) as error:
    print(f"FAIL netlist: {netlist_path} could not be read ({error})")
    sys.exit(1)

chains = len(design.bits("scan_in"))
if design.ports.get("scan_in") != "input" or design.ports.get("scan_out") != "output" \
        or len(design.bits("scan_out")) != chains:
    print("FAIL ports: the netlist has no matching scan_in and scan_out buses")
    sys.exit(1)
out_port = {design.find(f"scan_out[{index}]"): index for index in range(chains)}
flops = [instance for instance in design.instances if SCAN_FLOP.match(instance.cell)]


# Every SI pin and scan_out port that a net reaches through buffers and
# inverters, with the number of inverters on the way.
def reach(net):
    ends = []
    seen = set()
    stack = [(design.find(net), 0)]
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in out_port:
            ends.append(("port", out_port[net], inverted))
        for instance, pin in design.loads.get(net, []):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                ends.append(("flop", instance, inverted))
            elif REPEATER.match(instance.cell) and pin == "A" and instance.net("Y"):
                stack.append((instance.net("Y"), inverted + instance.cell.startswith("INV")))
    return ends


def describe(end):
    kind, target, _ = end
    return f"scan_out[{target}]" if kind == "port" else f"{target.name.strip()} SI"


# chains
orders = []
inversions = []
placed = {}
for chain in range(chains):
    order = []
    inverted = 0
    net = f"scan_in[{chain}]"
    while True:
        ends = reach(net)
        where = order[-1].name.strip() if order else f"scan_in[{chain}]"
        if not ends:
            failures.append(f"chain {chain} stops after {where}, which reaches no SI pin or scan_out")
            break
        if len(ends) > 1:
            failures.append(f"chain {chain} forks after {where} to " + ", ".join(describe(end) for end in ends))
            break
        kind, target, repeaters = ends[0]
        inverted += repeaters
        if kind == "port":
            if target != chain:
                failures.append(f"chain {chain} ends at scan_out[{target}]")
            break
        if target.name in placed:
            failures.append(f"chain {chain} runs into {target.name.strip()}, already in chain {placed[target.name]}")
            break
        placed[target.name] = chain
        order.append(target)
        inverted += 1
        net = target.net("QN")
        if net is None:
            failures.append(f"chain {chain} stops at {target.name.strip()}, whose QN is open")
            break
    orders.append(order)
    inversions.append(inverted)
    if not order:
        failures.append(f"chain {chain} holds no flop")
    if len(order) > longest:
        too_long.append(f"chain {chain} has {len(order)} flops, over the limit of {longest}")

unreached = [flop.name.strip() for flop in flops if flop.name not in placed]
if unreached:
    failures.append(f"{len(unreached)} scan flops are in no chain, e.g. " + ", ".join(unreached[:5]))

# report and testbench include
with open(report_path, "w") as report:
    report.write(f"netlist {netlist_path}\n")
    report.write(f"scan flops {len(flops)}, in chains {len(placed)}\n")
    report.write(f"{'chain':>5} {'flops':>5} {'inversions':>10}  first and last flop\n")
    for chain, order in enumerate(orders):
        ends = f"{order[0].name.strip()} ... {order[-1].name.strip()}" if order else "-"
        report.write(f"{chain:>5} {len(order):>5} {inversions[chain]:>10}  {ends}\n")
    for chain, order in enumerate(orders):
        report.write(f"\nchain {chain}\n")
        report.writelines(f"  {flop.name.strip()}\n" for flop in order)

with open(include_path, "w") as include:
    include.write(f"localparam CHAINS = {chains};\n")
    include.write(f"localparam LONGEST = {max(len(order) for order in orders)};\n")
    include.write("integer chain_length [0:CHAINS - 1];\n")
    include.write("integer chain_inverts [0:CHAINS - 1];\n")
    include.write("initial begin\n")
    for chain, order in enumerate(orders):
        include.write(f"  chain_length[{chain}] = {len(order)};\n")
        include.write(f"  chain_inverts[{chain}] = {inversions[chain] % 2};\n")
    include.write("end\n")

# Chains over the limit are a listed miss when signoff/pending gives a
# longest chain ("longest N flops") under the key that this one does not pass.
key = os.environ.get("WFQ_CHAINS_KEY", "scan-chains")
pending = os.environ.get("WFQ_PENDING", "signoff/pending")
listed = None
with open(pending) as rows:
    for row in rows:
        if row.split()[:1] == [key]:
            match = re.search(r"longest (\d+) flops", row)
            if not match:
                failures.append(f"the {key} row in {pending} gives no longest chain")
            else:
                listed = int(match.group(1))
longest_found = max((len(order) for order in orders), default=0)
if too_long and listed is not None and longest_found <= listed:
    print(f"MISS trace: {len(too_long)} chains over {longest} flops, the longest {longest_found}, "
          f"listed in {pending} as {key} (longest {listed} flops)")
else:
    failures.extend(too_long)

for chain, order in enumerate(orders):
    print(f"chain {chain:2}: {len(order):4} flops, {inversions[chain]:4} inversions")
for failure in failures:
    print(f"FAIL trace: {failure}")
if not failures:
    print(f"PASS trace: {chains} chains hold all {len(flops)} scan flops, the longest {max(len(order) for order in orders)}")
sys.exit(1 if failures else 0)
