# C0's routed clock skew: late gated branches in SLVT
#
# The specification holds the clock skew between any two flops to 100 ps at
# SS. On run 47's routed C0 the flops arrived from 298.2 to 419.7 ps
# (121.5 ps of skew): the 16 scrub flags at 415.5 to 419.7 ps behind their
# ICGx4 in RVT, which took 68 ps from CLK to GCLK with its two leaf buffers
# 55 um apart on its output, and 32 check entries at 391.8 to 400.3 ps
# behind their own gate. A cell and its twin in another threshold flavor
# share pins and outline, so a swap needs no new wires.
#
# Every flop whose clock arrives more than skew_target after the earliest
# flop has the clock gate and the buffers between that gate and its clock
# pin swapped to SLVT. The tree above the gates is SLVT already. This
# session only chooses the swaps and writes them as a script, which
# flow/eco_apply.tcl makes on a fresh copy of the routed block, since
# extract_parasitics drops the wires' patches; flow/eco.tcl then repairs
# setup and hold on the result.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(WFQ_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_clock.spef
foreach scene [get_scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/eco_clock.spef
}

# The specification's 100 ps less 5 ps for the difference between this
# extraction and sign-off's.
set skew_target 95.0

proc flop_arrivals {} {
  set rows {}
  foreach pin [all_registers -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend rows [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
  }
  lsort -real -index 1 $rows
}
set rows [flop_arrivals]
set earliest [lindex $rows 0 1]
set latest [lindex $rows end 1]
utl::info FLW 1060 [format "flop clock arrival %.1f to %.1f ps at the slow corner, skew %.1f ps" \
  $earliest $latest [expr {$latest - $earliest}]]

# the cells from a flop's clock pin back to and including its clock gate
proc gate_branch {pin_name} {
  set cells {}
  set pin [get_pins $pin_name]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::error FLW 1061 "clock net of $pin_name has [llength $driver] drivers"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      lappend cells [get_full_name $cell]
      return $cells
    }
    if {![string match BUF* $master]} {
      # a flop on the free-running tree: no gate to swap
      return {}
    }
    lappend cells [get_full_name $cell]
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

set chosen [dict create]
set late 0
foreach row $rows {
  lassign $row name arrival
  if {$arrival - $earliest <= $skew_target} {
    continue
  }
  incr late
  set branch [gate_branch $name]
  if {$branch eq {}} {
    utl::warn FLW 1062 [format "%s arrives %.1f ps after the earliest flop and has no clock gate" \
      $name [expr {$arrival - $earliest}]]
  }
  foreach cell $branch {
    dict set chosen $cell 1
  }
}

set script [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl w]
set swaps 0
foreach name [dict keys $chosen] {
  set master [[[$block findInst $name] getMaster] getName]
  set target [regsub {_(L|R|SL)$} $master _SL]
  if {$target ne $master} {
    puts $script [list eco_swap $name $target]
    utl::info FLW 1063 "$name: $master to $target"
    incr swaps
  }
}
close $script
utl::info FLW 1064 "$late flops over $skew_target ps after the earliest; $swaps clock cells to SLVT"
