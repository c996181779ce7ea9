# Repair on the routed block by threshold-voltage swaps
#
# A cell and its twins in the other two threshold flavors share one layout
# of pins and outline, so a swap needs no new wires. Buffering and sizing on
# the routed database were tried and left aside (run 12). This session only
# chooses the swaps and writes them as a script: extract_parasitics drops
# the wires' patches, so the database it has read must not be written.
# flow/eco_apply.tcl makes the swaps on a fresh copy of the routed block.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(WFQ_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
foreach scene [get_scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/eco.spef
}

proc eco_summary {label} {
  utl::info FLW 980 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $label [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
eco_summary "routed"
report_check_types -max_slew -max_capacitance -violators

# masters and the layout of their pins
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
proc twin {master flavor} {
  set name [regsub {_(L|R|SL)$} [$master getName] "_$flavor"]
  return [[ord::get_db] findMaster $name]
}
proc swap {inst flavor} {
  set master [$inst getMaster]
  set other [twin $master $flavor]
  if {$other eq "NULL" || $other eq $master} {
    return 0
  }
  if {[footprint $other] ne [footprint $master]} {
    utl::error FLW 983 "[$other getName] does not match the layout of [$master getName]"
  }
  replace_cell [$inst getName] [$other getName]
  return 1
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Global routing is opened so that the resizer's callbacks find it; without
# it, a swap crashes in them.
global_route -start_incremental

# setup by threshold swaps alone; hold needs buffers, which this stage
# cannot add
repair_timing -setup -setup_margin 0 -sequence vt_swap -verbose

# Each pin over its slew limit gets its driver in SLVT. This comes after
# the resizer, which finds its parasitics inconsistent after such swaps
# (EST-0104).
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set swaps 0
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    incr swaps [swap $inst SL]
  }
}
utl::info FLW 984 "$swaps drivers of slew violations swapped to SLVT"

# Hold by threshold swaps: the cell that drives the data pin of an endpoint
# under 0 hold slack goes one flavor slower (SLVT to LVT, LVT to RVT),
# which lengthens its delay without wires. A swap is kept only if the
# endpoint's hold slack rises and the design's worst setup slack stays at
# least what it was (or 0). Clock cells and cells that repair may not touch
# are left. C0's routed block of run 44 kept one such miss of 2.0 ps at SS,
# on the link from a spare scan flop to the next flop of its chain.
proc slower {master} {
  set name [$master getName]
  if {[regexp {_SL$} $name]} {
    return [twin $master L]
  } elseif {[regexp {_L$} $name]} {
    return [twin $master R]
  }
  return NULL
}
set ::eco_clock_cells [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      dict set ::eco_clock_cells [$inst getName] 1
    }
  }
}
set hold_swaps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set setup_floor [expr {min(0.0, [worst_slack -max])}]
  # names first: a path end does not outlive the next timing update
  set pins {}
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    lappend pins [get_full_name [$end pin]]
  }
  if {![llength $pins]} {
    break
  }
  set progress 0
  foreach name $pins {
    set pin [get_pins $name]
    set slack [get_property $pin slack_min]
    if {$slack >= 0} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [$inst getMaster]
      set other [slower $master]
      if {[dict exists $::eco_clock_cells [$inst getName]] || [$inst isDoNotTouch] || $other eq "NULL"} {
        continue
      }
      if {[footprint $other] ne [footprint $master]} {
        utl::error FLW 983 "[$other getName] does not match the layout of [$master getName]"
      }
      replace_cell [$inst getName] [$other getName]
      set after [get_property $pin slack_min]
      if {$after > $slack && [worst_slack -max] >= $setup_floor} {
        incr hold_swaps
        incr progress
        utl::info FLW 988 [format "hold at %s: %.1f to %.1f ps by %s in %s" $name $slack $after \
          [$inst getName] [$other getName]]
      } else {
        replace_cell [$inst getName] [$master getName]
      }
    }
  }
  if {!$progress} {
    break
  }
}
utl::info FLW 989 "$hold_swaps drivers of hold misses swapped to a slower flavor"

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 985 "the repair added $name, which would need wires"
  }
  set before [$db findMaster [dict get $masters $name]]
  if {$before ne [$inst getMaster]} {
    if {[footprint $before] ne [footprint [$inst getMaster]]} {
      utl::error FLW 986 "$name changed layout from [$before getName] to [[$inst getMaster] getName]"
    }
    lappend changed [list $name [[$inst getMaster] getName]]
  }
}
utl::info FLW 987 "[llength $changed] cells swapped to another threshold flavor"
eco_summary "after the swaps"
report_check_types -max_slew -max_capacitance -violators

set script [open $::env(RESULTS_DIR)/5_4_eco_swaps.tcl w]
foreach entry $changed {
  puts $script [list eco_swap {*}$entry]
}
close $script
