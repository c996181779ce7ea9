# Spare cell groups

# Every place where cells can stand (outside the macros and their 2 um
# keep-out) must have a group within 20 um.
set pitch 24.0
set reach 20.0
set share 0.025

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macro footprints
set macros {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}

proc spare_blocked {x y margin} {
  foreach macro $::spare_macros {
    lassign $macro left bottom right top
    if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
      return 1
    }
  }
  return 0
}
set ::spare_macros $macros

# free places for a group on a 1 um raster, 3 um clear of the macros, and
# the points that need a group in reach
set free {}
set points {}
for {set x [expr {$core_left + 0.5}]} {$x < $core_right} {set x [expr {$x + 1.0}]} {
  for {set y [expr {$core_bottom + 0.5}]} {$y < $core_top} {set y [expr {$y + 1.0}]} {
    if {![spare_blocked $x $y 2.0]} {
      lappend points [list $x $y]
      if {![spare_blocked $x $y 3.0] && $x > $core_left + 2.0 && $x < $core_right - 2.0
          && $y > $core_bottom + 1.0 && $y < $core_top - 1.0} {
        lappend free [list $x $y]
      }
    }
  }
}

proc nearest_free {x y} {
  set best {}
  set best_distance 1e9
  foreach place $::spare_free {
    set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $place
    }
  }
  return $best
}
set ::spare_free $free

# grid, with each point moved out of the macros to the nearest free place
set columns [expr {int(ceil(($core_right - $core_left) / $pitch))}]
set rows [expr {int(ceil(($core_top - $core_bottom) / $pitch))}]
set centers {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / $columns}]
    set y [expr {$core_bottom + ($row + 0.5) * ($core_top - $core_bottom) / $rows}]
    lappend centers [nearest_free $x $y]
  }
}

# fill gaps left by the macros
set distances {}
foreach point $points {
  lassign $point x y
  set nearest 1e9
  foreach center $centers {
    set nearest [expr {min($nearest, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
  }
  lappend distances $nearest
}
while 1 {
  set index 0
  set gap {}
  foreach distance $distances {
    if {$distance > $reach} {
      set gap [lindex $points $index]
      break
    }
    incr index
  }
  if {$gap eq ""} {
    break
  }
  set center [nearest_free {*}$gap]
  if {hypot([lindex $center 0] - [lindex $gap 0], [lindex $center 1] - [lindex $gap 1]) > $reach} {
    utl::error FLW 944 "No place for a spare group within $reach um of ($gap)"
  }
  lappend centers $center
  set updated {}
  foreach point $points distance $distances {
    lappend updated [expr {min($distance, hypot([lindex $center 0] - [lindex $point 0], [lindex $center 1] - [lindex $point 1]))}]
  }
  set distances $updated
}

# The root is found by the instances or kept nets under u_select/u_root that
# survive flat synthesis, else by the winner registers.
set root_cells {}
foreach inst [$block getInsts] {
  if {[regexp {u_select[./\\]+u_root[./\\]} [$inst getName]]} {
    lappend root_cells $inst
  }
}
foreach net [$block getNets] {
  if {[regexp {u_select[./\\]+u_root[./\\]} [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend root_cells [$iterm getInst]
      }
    }
  }
}
set root_source "u_select/u_root"
if {![llength $root_cells]} {
  set root_source "winner registers"
  foreach inst [$block getInsts] {
    if {[regexp {u_select[./\\]+win_(flow|tag)} [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend root_cells $inst
    }
  }
}
if {![llength $root_cells]} {
  utl::error FLW 941 "Neither u_select/u_root nor the winner registers were found"
}
set sum_x 0.0
set sum_y 0.0
foreach inst $root_cells {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + double($x) / $dbu}]
  set sum_y [expr {$sum_y + double($y) / $dbu}]
}
set root_center [nearest_free [expr {$sum_x / [llength $root_cells]}] [expr {$sum_y / [llength $root_cells]}]]
utl::info FLW 942 [format "Root group at (%.1f, %.1f) from %d cells of the %s" \
  {*}$root_center [llength $root_cells] $root_source]

# Each group has a tie cell for the gate inputs and two scan flops on the
# free-running clock, which the chains take in later. Sets of NAND2, NOR2,
# INV, BUF and AO21 are added round by round over all groups until the
# spares reach 2.5% of the cell area.
set vt L
set gate_set {NAND2x1 NOR2x1 INVx1 BUFx2 AO21x1}
set groups [list [list root $root_center]]
set index 0
foreach center $centers {
  lappend groups [list $index $center]
  incr index
}
set contents {}
set spare_area 0.0
foreach group $groups {
  set cells {TIELOx1 SDFHx1 SDFHx1}
  dict set contents [lindex $group 0] $cells
  foreach cell $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
set budget [expr {$share * $cell_area / (1.0 - $share)}]
while {$spare_area < $budget} {
  foreach group $groups {
    if {$spare_area >= $budget} {
      break
    }
    set id [lindex $group 0]
    dict lappend contents $id {*}$gate_set
    foreach cell $gate_set {
      set master [$db findMaster ${cell}_ASAP7_75t_$vt]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
  }
}

# Cells are set in rows of up to 4 um around the group's center, and
# detailed placement legalizes them with the rest.
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height 0.27
set site 0.054
set count 0
set kept {}
set tie_nets {}
foreach group $groups {
  lassign $group id center
  lassign $center center_x center_y
  set cells [dict get $contents $id]
  set x [expr {$center_x - 2.0}]
  set y [expr {$center_y - $row_height}]
  set tie_net ""
  set number 0
  foreach cell $cells {
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    set name [format "spare_%s_%s_%d" $id [string tolower [regsub {x[0-9]+$} $cell ""]] $number]
    set inst [odb::dbInst_create $block $master $name]
    set width [expr {double([$master getWidth]) / $dbu}]
    if {$x + $width > $center_x + 2.0} {
      set x [expr {$center_x - 2.0}]
      set y [expr {$y + $row_height}]
    }
    set snap_x [expr {round($x / $site) * $site}]
    set snap_y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
    $inst setLocation [expr {round($snap_x * $dbu)}] [expr {round($snap_y * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + $width}]

    if {$cell eq "TIELOx1"} {
      set tie_net [odb::dbNet_create $block "spare_${id}_tie"]
      [$inst findITerm L] connect $tie_net
      lappend tie_nets $tie_net
      lappend kept $inst
    } elseif {$cell eq "SDFHx1"} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm D] connect $tie_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend kept $inst
    }
    incr number
    incr count
  }
}
utl::info FLW 943 [format "%d spare cells in %d groups, %.1f um2 (%.2f%% of %.1f um2)" \
  $count [llength $groups] $spare_area [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] $cell_area]

# Gates and ties are dont_touch, set after the supplies are connected, since
# global_connect skips dont_touch cells. Flops stay free, because a
# dont_touch sink stops the clock tree builder.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
