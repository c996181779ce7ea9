#!/usr/bin/env bash
# 'make signoff': the block rebuilt to GDS, its B0 respin and its C0
# stepping, the sign-off command in every mode for each, and the project's
# own checks of what the command does not measure.
# Takes hours; runs outside CI.
#
# A0's flow to GDS runs beside C0's stages up to global route, and C0's
# detailed route then runs alone. A0's sign-off, B0's ECO, views and
# sign-off, and C0's GDS, views and sign-off then run side by side as three
# step lists ('scripts/signoff.sh a0', '... b0' and '... c0'), each with its
# own logs and count. C0's route needs about 25 GB, and beside A0's
# sign-off and B0's ECO the machine's 48 GB ran out and killed it (run 38),
# so it waits for A0's route and comes before the lists. 'make c0-signoff'
# runs the C0 list alone.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff_run
mkdir -p "$out"
source scripts/steps.sh
final=PLACED=build/flow/final.odb
b0=build/eco/b0
# The sign-off command runs with the release bars (nothing may be open)
# unless SIGNOFF_FLAGS says otherwise, e.g. SIGNOFF_FLAGS= for a plain run.
flags=${SIGNOFF_FLAGS---release}

case "${1:-all}" in
all)
  # A0 to GDS, beside C0's stages before detailed routing
  start final make final
  start c0-grt make c0-grt
  finish
  [ -s build/flow/final.gds ] || { echo "no GDS, nothing to sign off"; summary signoff; exit 1; }
  # C0's detailed route alone
  start c0-route make c0-route
  finish
  # the patched sources and Liberty copies that the lists read
  start eco-prep make eco-rtl eco-libs c0-design
  finish
  start revision-a0 scripts/signoff.sh a0
  start revision-b0 scripts/signoff.sh b0
  start revision-c0 scripts/signoff.sh c0
  finish
  for revision in a0 b0 c0; do
    echo "== $revision:"
    sed -n '/^---\|^figures:\|^SIGNOFF\|^signoff/p' "$out/revision-$revision.log"
  done
  summary signoff
  ;;

a0b0)
  # A0 and B0 alone, for a release whose three levels run as two targets
  # ('make signoff-a0b0' and 'make c0-signoff')
  start final make final
  finish
  [ -s build/flow/final.gds ] || { echo "no GDS, nothing to sign off"; summary signoff; exit 1; }
  start eco-prep make eco-rtl eco-libs
  finish
  start revision-a0 scripts/signoff.sh a0
  start revision-b0 scripts/signoff.sh b0
  finish
  for revision in a0 b0; do
    echo "== $revision:"
    sed -n '/^---\|^figures:\|^SIGNOFF\|^signoff/p' "$out/revision-$revision.log"
  done
  summary signoff
  ;;

a0)
  # hand-off views, which sign-off compares with the committed ones
  start views make views
  finish

  # the command, beside the own checks of the routed block
  start signoff signoff run signoff/wfq_slice.toml $flags
  start layout make check-layout $final
  start test-floorplan make test-floorplan
  start test-layout make test-check-layout $final
  start test-m7 make test-check-m7 $final
  start lef make check-lef test-check-lef
  start scan-timing make -k scan-timing test-scan-timing port-checks PORT_REVISION=a0
  start gate-sims make -k scan-sim xcheck test-scan-sim test-xcheck NETLIST_DB=build/flow/final.odb
  finish

  # the clock checks read the SPEF of the sign-off run above
  start clock make check-clock
  start test-clock make test-check-clock
  finish
  tail -3 "$out/signoff.log"
  summary a0
  ;;

b0)
  # B0: the patched bench and gate counts beside the ECO on the routed A0,
  # then its views, the sign-off command and its own checks
  start b0 make -k eco-gates eco-bench test-eco-gates test-eco-bench
  start b0-build make eco-b0 eco-b0-synth eco-design
  finish
  if [ -s $b0/final.gds ]; then
    start b0-views make views VIEWS_REVISION=b0 VIEWS_DB=$b0/final.odb VIEWS_NETLIST=$b0/final.v VIEWS_GDS=$b0/final.gds
    finish
    start b0-signoff signoff run signoff/wfq_slice_b0.toml $flags
    start b0-xor make eco-xor test-eco-xor
    start b0-spares make test-eco-spare-count test-eco-spare-list
    start b0-sims make -k scan-sim xcheck test-scan-sim test-xcheck NETLIST_DB=$b0/final.odb SIM=build/sim_b0
    start b0-lef make check-lef test-check-lef VIEWS_REVISION=b0 VIEWS_DB=$b0/final.odb
    start b0-scan-timing make -k scan-timing test-scan-timing port-checks PORT_REVISION=b0
    start b0-dropin make check-dropin DROPIN_REVISION=b0
    finish
    tail -3 "$out/b0-signoff.log"
  fi
  summary b0
  ;;

c0)
  # C0 to GDS, its views, the sign-off command and its own checks
  start c0-build make c0-final c0-design
  finish
  if [ -s build/c0/flow/final.gds ]; then
    start c0-views make c0-views
    start c0-gates make -k c0-gate-checks test-c0-gate-checks
    start merge make -k merge-bench test-merge-bench
    finish
    start c0-signoff signoff run signoff/wfq_slice_c0.toml $flags
    start c0-layout make -k c0-check-layout test-c0-check-layout PLACED=build/c0/flow/final.odb
    start c0-sims make c0-sims
    start c0-lef make c0-lef
    start c0-dropin make -k check-dropin test-check-dropin DROPIN_REVISION=c0
    start c0-scan-timing make -k scan-timing test-scan-timing port-checks PORT_REVISION=c0
    finish
    start c0-clock make -k c0-check-clock test-c0-check-clock
    finish
    tail -3 "$out/c0-signoff.log"
  fi
  summary c0
  ;;

*)
  echo "usage: scripts/signoff.sh [all|a0b0|a0|b0|c0]"
  exit 2
  ;;
esac
