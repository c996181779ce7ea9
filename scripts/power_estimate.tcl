# Power of a stage's database at TT with the workload's activity and
# placement-estimated parasitics
# usage: POWER_DB= POWER_LIBS= POWER_SDC= POWER_SAIF= POWER_SCOPE= POWER_OUT= openroad -exit -no_init scripts/power_estimate.tcl

# TT Liberty of every flavour in the netlist, and the macros
set libs [open $::env(POWER_LIBS)]
foreach lib [split [string trim [read $libs]] "\n"] {
  read_liberty $lib
}
close $libs

read_db $::env(POWER_DB)

# Every cell with pins must have a timing model, or its power is not counted.
set unmodelled 0
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell in {"" NULL} && [llength [get_pins -quiet -of_objects $inst]] > 0} {
    incr unmodelled
    if {$unmodelled <= 10} {
      puts "FAIL power: [get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
    }
  }
}
if {$unmodelled > 0} {
  puts "FAIL power: $unmodelled instances have no Liberty cell"
  exit 1
}

# parasitics, as the flow sets them
source $::env(FLOW_SETUP)

# functional mode with the clock tree's delays
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

estimate_parasitics -placement

# activity of the workload run
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $::env(POWER_OUT)/annotation.rpt
report_activity_annotation -report_unannotated > $::env(POWER_OUT)/unannotated.rpt

report_power -digits 6 > $::env(POWER_OUT)/power.rpt

# Each instance, with what its class needs: whether it drives the clock
# network and, if so, how many pins it drives, since the tree builder's
# dummy loads drive none.
set table [open $::env(POWER_OUT)/instances.tsv.$::env(POWER_PID) w]
puts $table "instance\tmaster\tbuffer\tclock_output\tloads\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell in {"" NULL}} {
    continue
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clock_output 0
  set loads -
  foreach pin $outputs {
    if {[sta::is_clock $pin]} {
      set clock_output 1
    }
  }
  if {$clock_output} {
    set loads 0
    foreach pin $outputs {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
      }
    }
  }
  set power [sta::instance_power $inst $scene]
  puts $table [format "%s\t%s\t%d\t%d\t%s\t%.6g\t%.6g\t%.6g\t%.6g" [get_full_name $inst] [get_property $inst ref_name] \
    [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}] $clock_output $loads \
    [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 1] * 1e3}] [expr {[lindex $power 2] * 1e3}] [expr {[lindex $power 3] * 1e3}]]
}
close $table
file rename -force $::env(POWER_OUT)/instances.tsv.$::env(POWER_PID) $::env(POWER_OUT)/instances.tsv
