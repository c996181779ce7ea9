#!/usr/bin/env bash
# Scan shift simulation of a netlist: chain trace, then a shift through every chain
# usage: scripts/scan_sim.sh NETLIST MODELS OUT
set -uo pipefail
netlist=$1
models=$2
out=$3
mkdir -p "$out"
rm -f "$out/scan_chains.vh" "$out/shift.vvp" "$out/shift.log"
status=0

python3 scripts/scan_trace.py "$netlist" "$out/chains.rpt" "$out/scan_chains.vh" || status=1
if [ ! -s "$out/scan_chains.vh" ]; then
  echo "FAIL shift: no chain could be read, so nothing was simulated"
  exit 1
fi

# Icarus says "sorry" about the ifnone paths of the kit's clock gates. It
# ignores specify blocks anyway, so those lines are dropped and any other
# message is shown.
if ! iverilog -g2005 -I "$out" -s scan_shift_tb -c "$models" -o "$out/shift.vvp" \
    sim/scan_shift_tb.v "$netlist" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -20
  echo "FAIL shift: the netlist did not compile"
  exit 1
fi
grep -v 'sorry: ifnone' "$out/compile.log" | head -20

vvp -n "$out/shift.vvp" > "$out/shift.log" 2>&1 || status=1
grep -E '^(PASS|FAIL|MISMATCH)' "$out/shift.log"
grep -q '^PASS shift:' "$out/shift.log" || status=1

if [ $status -eq 0 ]; then
  echo "PASS scan-sim: every chain traced and shifted"
else
  echo "FAIL scan-sim: see the lines above, $out/chains.rpt and $out/shift.log"
fi
exit $status
