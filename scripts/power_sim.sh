#!/usr/bin/env bash
# Zero-delay workload run of a netlist for its switching activity
# usage: scripts/power_sim.sh build NETLIST DESIGN_JSON LIBS MACRO_MODELS OUT
#        scripts/power_sim.sh run DESIGN_JSON OUT
set -uo pipefail
step=$1
shift

bench() {
  python3 scripts/power_bench.py "$design" "$1"
}

if [ "$step" = build ]; then
  netlist=$1
  design=$2
  libs=$3
  macro_models=$4
  out=$5
  mkdir -p "$out/models"
  rm -rf "$out/obj"
  top=$(bench top) || exit 1

  # cell models from Liberty, without delays
  liberty=$(grep -v '/fakeram' "$libs" | tr '\n' ' ')
  if ! yosys -q -l "$out/models/yosys.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/models/liberty.v" > /dev/null; then
    tail -5 "$out/models/yosys.log"
    echo "FAIL sim: Yosys could not read the cell Liberty files"
    exit 1
  fi
  python3 scripts/power_models.py models "$netlist" "$out/models/liberty.v" "$out/models/cells.v" || exit 1

  # Only the design under the bench is traced. The activity reader takes a
  # single top instance, and the bench's packages would be more.
  cat > "$out/models/trace.vlt" <<EOF
\`verilator_config
tracing_off -scope "*"
tracing_on -scope "$top.dut*"
EOF

  # The bench does not dump its activity, so a module bound into its top
  # opens the SAIF file named by +power_saif.
  cat > "$out/models/power_dump.sv" <<EOF
// SAIF dump of the workload run, written by scripts/power_sim.sh
module power_dump;
  string path;
  initial begin
    if (!\$value\$plusargs("power_saif=%s", path))
      path = "workload.saif";
    \$dumpfile(path);
    \$dumpvars(0, $top.dut);
  end
endmodule

bind $top power_dump power_dump ();
EOF

  defines=$(bench defines | sed 's/^/+define+/' | tr '\n' ' ') || exit 1
  includes=$(bench inc | sed 's/^/+incdir+/' | tr '\n' ' ') || exit 1
  files=$(bench files | tr '\n' ' ') || exit 1

  # An unknown value takes a random one, as in sign-off's workload run. The
  # SRAM models drive their outputs unknown while disabled, which sets much
  # of the activity behind the read data (0.53 mW of other logic on run 29's
  # final A0 database).
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --trace-saif --trace-underscore -j 4 --top-module "$top" --Mdir "$out/obj" -o bench \
      --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style $defines $includes \
      "$out/models/trace.vlt" "$out/models/cells.v" $macro_models "$netlist" $files "$out/models/power_dump.sv" \
      > "$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log"
    echo "FAIL sim: Verilator did not build the bench on $netlist"
    exit 1
  fi
  tail -3 "$out/build.log"

elif [ "$step" = run ]; then
  design=$1
  out=$2
  rm -f "$out/workload.saif" "$out/workload.log"
  workload=$(bench workload) || exit 1
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 +power_saif="$out/workload.saif" $workload > "$out/workload.log" 2>&1
  status=$?
  grep -E 'BENCH|FIGURE|^test ' "$out/workload.log"
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$out/workload.log" | tail -1)" != "BENCH PASS" ] \
      || grep -q 'BENCH FAIL' "$out/workload.log"; then
    tail -20 "$out/workload.log"
    echo "FAIL sim: the workload run did not end with BENCH PASS"
    exit 1
  fi
  if [ ! -s "$out/workload.saif" ]; then
    echo "FAIL sim: the workload run wrote no SAIF file"
    exit 1
  fi

else
  echo "power_sim.sh: unknown step $step"
  exit 1
fi
