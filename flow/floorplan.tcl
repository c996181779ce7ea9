# Die and core, frozen at RTL freeze

# The outline is handed to chip integration as an abstract, so it is fixed
# here and never follows a synthesis run. A synthesis that no longer fits
# 46% utilization within a point stops the floorplan instead.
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
if {abs($utilization - 46.0) > 1.0} {
  utl::error FLW 904 [format "Synthesized utilization %.1f%% is off 46%% by more than a point at the frozen outline" $utilization]
}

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
