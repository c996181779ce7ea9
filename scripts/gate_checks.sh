#!/usr/bin/env bash
# RTL and bench of a design JSON with assertion files bound in, run once per bench entry
# usage: scripts/gate_checks.sh build DESIGN_JSON MACRO_MODELS OUT [CHECK_FILE...]
#        scripts/gate_checks.sh run DESIGN_JSON OUT
set -uo pipefail
step=$1
design=$2
jobs=4

# A key that the design lacks stops the step, since a bench built or run
# without it would not be the one that the design names. Lists that may be
# empty are read with a default.
read_design() {
  jq -er "$1" "$design" 2> /dev/null || { echo "FAIL gate-checks: $design gives no $1" >&2; exit 1; }
}

if [ ! -s "$design" ]; then
  echo "FAIL gate-checks: $design does not exist"
  exit 1
fi

if [ "$step" = build ]; then
  macro_models=$3
  out=$4
  shift 4
  rm -rf "$out"
  mkdir -p "$out/models"

  top=$(read_design '.bench.top') || exit 1
  rtl=$(read_design '.files[]') || exit 1
  bench=$(read_design '.bench.files[]') || exit 1
  defines=$(read_design '[.bench.defines // [] | .[] | "+define+" + .] | join(" ")') || exit 1
  includes=$(read_design '[.bench.inc // [] | .[] | "+incdir+" + .] | join(" ")') || exit 1
  timescale=$(read_design '.bench.timescale // "1ns/1ps"') || exit 1
  for file in $rtl $bench $macro_models "$@"; do
    if [ ! -s "$file" ]; then
      echo "FAIL gate-checks: $file does not exist"
      exit 1
    fi
  done

  # kit cells that the RTL instantiates, modelled from Liberty
  # shellcheck disable=SC2086
  grep -h '_ASAP7_75t_' $rtl > "$out/models/instances.v"
  cells=
  if [ -s "$out/models/instances.v" ]; then
    python3 scripts/power_models.py libs "$out/models/instances.v" "${FLOW_HOME:?}/platforms/asap7/lib/NLDM" \
      > "$out/models/libs.txt" || exit 1
    liberty=$(tr '\n' ' ' < "$out/models/libs.txt")
    if ! yosys -q -l "$out/models/yosys.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/models/liberty.v" \
        > /dev/null; then
      tail -5 "$out/models/yosys.log"
      echo "FAIL gate-checks: Yosys could not read the cell Liberty files"
      exit 1
    fi
    python3 scripts/power_models.py models "$out/models/instances.v" "$out/models/liberty.v" "$out/models/cells.v" \
      || exit 1
    cells=$out/models/cells.v
  fi

  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -j $jobs --top-module "$top" --Mdir "$out/obj" -o bench \
      --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style $defines $includes \
      $cells $macro_models $rtl $bench "$@" > "$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log"
    echo "FAIL gate-checks: Verilator did not build the bench, see $out/build.log"
    exit 1
  fi

elif [ "$step" = run ]; then
  out=$3
  if [ ! -x "$out/obj/bench" ]; then
    echo "FAIL gate-checks: no bench was built in $out/obj"
    exit 1
  fi
  period=$(read_design '.clocks[0].period_ns') || exit 1
  plusargs=$(read_design '.bench.plusargs[]') || exit 1
  mapfile -t runs <<< "$plusargs"

  # A run may take the bench's whole budget, which all its runs together
  # keep under.
  seconds=$(read_design '.bench.seconds') || exit 1
  rm -rf "$out/runs"
  mkdir -p "$out/runs"
  names=()
  for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
      wait -n
    done
    # shellcheck disable=SC2086
    { timeout "$seconds" "$out/obj/bench" $run +period_ns="$period" > "$out/runs/$name.log" 2>&1
      echo $? > "$out/runs/$name.status"; } &
  done
  wait

  # A run passes when it exits with status 0 and BENCH PASS as its last
  # line before Verilator's report, and printed no failure or error.
  failed=0
  for name in "${names[@]}"; do
    log=$out/runs/$name.log
    status=$(cat "$out/runs/$name.status" 2> /dev/null || echo none)
    last=$(grep -v '^- ' "$log" 2> /dev/null | tail -1)
    if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
      echo "PASS $name"
    else
      failed=$((failed + 1))
      reason=$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" 2> /dev/null)
      [ "$status" = 124 ] && reason="time-out after $seconds s"
      echo "FAIL $name: ${reason:-exit status $status, last line '$last'}"
    fi
  done

  if [ $failed -eq 0 ]; then
    echo "PASS gate-checks: ${#runs[@]} of ${#runs[@]} runs ended with BENCH PASS and no failed assertion"
  else
    echo "FAIL gate-checks: $failed of ${#runs[@]} runs failed, logs in $out/runs"
  fi
  exit $((failed > 0))

else
  echo "gate_checks.sh: unknown step $step"
  exit 1
fi
