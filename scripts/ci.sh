#!/usr/bin/env bash
# The landing check that .ci/run calls through 'make ci'. Every step runs
# even when an earlier one failed; the last line counts them, and the exit
# status is 1 when any failed. The sign-off command's function checks of A0
# and C0 run beside both flows, and the checks of the two placed blocks run
# side by side.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# Each flow and each function check gets four threads, so that A0's and
# C0's fit on 15 cores side by side.
export THREADS=4
export C0=build/c0

# C0's patched copy and design JSON, made once before the steps that read
# them, since two makes that remade the copy side by side would clash
start c0-sources make c0-design
finish

# limits, bench, mutants and coverage of both, and C0's gate checks with
# their failing forms, beside synthesis and global placement
start lock signoff lock
start function signoff run signoff/wfq_slice.toml -j 4 --only lock,design,bench,mutants,coverage --out "$out/function"
start c0-function signoff run signoff/wfq_slice_c0.toml -D c0=$C0 -j 4 --only lock,design,bench,mutants,coverage \
  --out "$out/c0_function"
start c0-gates make -k c0-gate-checks test-c0-gate-checks

# The flow's per-stage metric reports are left out here: they take about
# two minutes of the landing time and change nothing in the databases (at
# 16daf35 the placed block had the same cells, places and connections with
# and without them).
start gplace env SKIP_REPORT_METRICS=1 make gplace
start c0-gplace env SKIP_REPORT_METRICS=1 make c0-gplace
finish
grep -h -E '^(PASS|FAIL) |^figures' "$out/function.log" "$out/c0-function.log" || true
grep -h -E '^(PASS|FAIL) gate-checks|as they must' "$out/c0-gates.log" || true
grep -h -E '^(Database|Cells|Clock|Through|Into)' build/flow/gplace_timing.rpt $C0/flow/gplace_timing.rpt || true

# both globally placed blocks: layout targets, own checks on bad inputs, early sign-off
placed=PLACED=build/flow/gplace.odb
start layout make check-layout $placed
start test-layout make test-check-layout $placed
start test-constraints make test-check-sdc $placed
start early make early $placed
start c0-layout make c0-check-layout
start c0-test-layout make test-c0-check-layout
start c0-test-constraints make c0-test-check-sdc
start c0-early make c0-early
finish
grep -h -E '^(PASS|FAIL)' "$out/layout.log" "$out/c0-layout.log" || true
tail -q -n 1 "$out/early.log" "$out/c0-early.log" || true

summary ci
