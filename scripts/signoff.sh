#!/usr/bin/env bash
# 'make signoff': the block rebuilt to GDS, its B0 respin, the sign-off
# command in every mode for both, and the project's own checks of what the
# command does not measure.
# Takes hours; runs outside CI.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff_run
mkdir -p "$out"
source scripts/steps.sh
final=PLACED=build/flow/final.odb

# the block to GDS
start final make final
finish
[ -s build/flow/final.gds ] || { echo "no GDS, nothing to sign off"; summary signoff; exit 1; }

# hand-off views, which sign-off compares with the committed ones
start views make views
finish

# the command, beside the own checks of the routed block
start signoff signoff run signoff/wfq_slice.toml
start layout make check-layout $final
start test-floorplan make test-floorplan
start test-layout make test-check-layout $final
start test-m7 make test-check-m7 $final
start lef make check-lef test-check-lef
start gate-sims make -k scan-sim xcheck test-scan-sim test-xcheck NETLIST_DB=build/flow/final.odb
start b0 make -k eco-gates eco-bench test-eco-gates test-eco-bench
finish

# the clock checks read the SPEF of the sign-off run above
start clock make check-clock
start test-clock make test-check-clock
finish
tail -3 "$out/signoff.log"

# B0: the ECO on the routed A0, its views, the sign-off command and its own
# checks
b0=build/eco/b0
start b0-build make eco-b0 eco-b0-synth eco-design
finish
if [ -s $b0/final.gds ]; then
  start b0-views make views VIEWS_REVISION=b0 VIEWS_DB=$b0/final.odb VIEWS_NETLIST=$b0/final.v VIEWS_GDS=$b0/final.gds
  finish
  start b0-signoff signoff run signoff/wfq_slice_b0.toml
  start b0-xor make eco-xor test-eco-xor
  start b0-spares make test-eco-spare-count test-eco-spare-list
  start b0-sims make -k scan-sim xcheck test-scan-sim test-xcheck NETLIST_DB=$b0/final.odb SIM=build/sim_b0
  start b0-lef make check-lef test-check-lef VIEWS_REVISION=b0 VIEWS_DB=$b0/final.odb
  finish
  tail -3 "$out/b0-signoff.log"
fi

summary signoff
