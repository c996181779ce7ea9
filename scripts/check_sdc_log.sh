#!/usr/bin/env bash
# Fails when reading the constraints printed a warning or an error, such as
# a port, pin or cell that matched nothing. The log is that of
# flow/report_place.tcl, which marks where the constraints are read.
# usage: scripts/check_sdc_log.sh LOG
set -euo pipefail
log=$1
[ -r "$log" ] || { echo "FAIL constraints: no log $log"; exit 1; }
grep -q '^SDC read: begin' "$log" || { echo "FAIL constraints: $log does not show the constraints being read"; exit 1; }
grep -q '^SDC read: end' "$log" || { echo "FAIL constraints: reading them did not finish in $log"; exit 1; }
found=$(awk '/^SDC read: begin/ {inside = 1; next} /^SDC read: end/ {inside = 0} inside && /WARNING|ERROR|Error/' "$log")
if [ -n "$found" ]; then
  echo "FAIL constraints: reading them gave"
  echo "$found"
  exit 1
fi
echo "PASS constraints: every name in $(sed -n 's/^SDC read: begin //p' "$log") matched"
