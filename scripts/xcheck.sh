#!/usr/bin/env bash
# Four-state simulation of a netlist from reset, for unknown control outputs
# usage: scripts/xcheck.sh NETLIST MODELS OUT
set -uo pipefail
netlist=$1
models=$2
out=$3
mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/xcheck.log"

width=$(sed -n 's/^ *input *\[\([0-9]*\):0\] *scan_in *;.*/\1/p' "$netlist")
if [ -z "$width" ]; then
  echo "FAIL xcheck: no scan_in bus in $netlist"
  exit 1
fi

# Icarus says "sorry" about the ifnone paths of the kit's clock gates. It
# ignores specify blocks anyway, so those lines are dropped and any other
# message is shown.
if ! iverilog -g2005 -s xcheck_tb -P xcheck_tb.SCAN_WIDTH=$((width + 1)) -c "$models" -o "$out/xcheck.vvp" \
    sim/xcheck_tb.v "$netlist" > "$out/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$out/compile.log" | head -20
  echo "FAIL xcheck: the netlist did not compile"
  exit 1
fi
grep -v 'sorry: ifnone' "$out/compile.log" | head -20

status=0
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=1
grep -v -E '^(VCD|.*\$finish called)' "$out/xcheck.log"
grep -q '^PASS xcheck:' "$out/xcheck.log" || status=1
exit $status
