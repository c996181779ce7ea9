# Die and core, frozen at RTL freeze

# The outline is handed to chip integration as an abstract, so it is fixed
# here and never follows a synthesis run. The frozen RTL filled 45.9% of the
# core (run 13). The bank sequencer's second context raised that to 48.6%
# (run 43), a miss of the 46% target that signoff/pending lists, so a
# synthesis more than a point off 48.6% stops the floorplan instead.
set ::env(DIE_AREA) "0 0 217.998 167.670"
set ::env(CORE_AREA) "2.160 2.160 215.838 165.510"
set core_area [expr {(215.838 - 2.160) * (165.510 - 2.160)}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $synth_area / $core_area}]
puts [format "Floorplan: synthesized area %.1f um2, core %.1f um2 (%.1f%%), die %s" \
  $synth_area $core_area $utilization $::env(DIE_AREA)]
if {abs($utilization - 48.6) > 1.0} {
  utl::error FLW 904 [format "Synthesized utilization %.1f%% is off 48.6%% by more than a point at the frozen outline" $utilization]
}

# Half select of the selection root
#
# The RTL drives take_half0 from a kept buffer, so synthesis builds every
# winner mux from that net. B0's metal-only tie-break gates its loads.
set take [$block findNet u_select.u_root.take_half0]
set take_driver ""
if {$take ne "NULL"} {
  foreach iterm [$take getITerms] {
    if {[$iterm isOutputSignal]} {
      set take_driver [[$iterm getInst] getName]
    }
  }
}
if {$take_driver ne "u_select.u_root.u_take_buffer"} {
  utl::error FLW 905 "u_select.u_root.take_half0 is not driven by the kept buffer u_select.u_root.u_take_buffer"
}

# Repair must not clone or buffer the select, or the loads that B0 gates
# would no longer share one net.
$take setDoNotTouch 1

# The selection root keeps its key-equal net for a later metal-only change,
# though nothing reads it yet. Its driver is set dont_touch, or the dead
# logic pass of this stage removes it.
foreach net [$block getNets] {
  if {![regexp {u_select[./\\]+u_root[./\\]} [$net getName]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength $drivers]} {
    foreach inst $drivers {
      $inst setDoNotTouch 1
    }
    $net setDoNotTouch 1
    utl::info FLW 903 "Kept [$net getName], driven by [join [lmap inst $drivers {$inst getName}] {, }]"
  }
}
