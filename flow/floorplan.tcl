# Die and core from the synthesized area

# The outline is 1.3 times as wide as it is high, and the core is sized for
# 46% utilization of the synthesized cells and the macros.
set aspect 1.3
set utilization 0.46
set margin 2.16

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$synth_area / $utilization}]

# (W - 2m)(H - 2m) = core area with W = 1.3 H
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Rows are 0.27 um and sites 0.054 um, and the margin is a whole number of
# both, so the core snaps to the rows with the die.
set row 0.27
set site 0.054
set core_height [expr {round(($die_height - 2.0 * $margin) / $row) * $row}]
set die_height [expr {$core_height + 2.0 * $margin}]
set die_width [expr {round($aspect * $die_height / $site) * $site}]
set core_width [expr {$die_width - 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Floorplan: synthesized area %.1f um2, core %.1f um2 (%.1f%%), die %s" \
  $synth_area [expr {$core_width * $core_height}] \
  [expr {100.0 * $synth_area / ($core_width * $core_height)}] $::env(DIE_AREA)]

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
