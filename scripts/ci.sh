#!/usr/bin/env bash
# The landing check that .ci/run calls through 'make ci'. Every step runs
# even when an earlier one failed; the last line counts them, and the exit
# status is 1 when any failed. The sign-off command's function checks run
# beside the flow, and the checks of the placed block run side by side.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# the limits, bench, mutants and coverage beside synthesis and global placement
start lock signoff lock
start function signoff run signoff/wfq_slice.toml --only lock,design,bench,mutants,coverage --out "$out/function"
# The flow's per-stage metric reports are left out here: they take about
# two minutes of the landing time and change nothing in the databases (at
# 16daf35 the placed block had the same cells, places and connections with
# and without them).
start gplace env SKIP_REPORT_METRICS=1 make gplace
finish
grep -h -E '^(PASS|FAIL) |^figures' "$out/function.log" || true
grep -h -E '^(Cells|Clock|Through|Into)' build/flow/gplace_timing.rpt || true

# the globally placed block: layout targets, own checks on bad inputs, early sign-off
placed=PLACED=build/flow/gplace.odb
start layout make check-layout $placed
start test-layout make test-check-layout $placed
start test-constraints make test-check-sdc $placed
start early make early $placed
finish
grep -h -E '^(PASS|FAIL)' "$out/layout.log" || true
tail -1 "$out/early.log" || true

summary ci
