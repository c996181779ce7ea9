# One routing round of the B0 ECO, in a session of its own (see eco/b0.tcl).
# Reads ECO_ROUTE_IN, routes the nets listed in ECO_ROUTING while every
# other routed net is held, and writes ECO_ROUTE_OUT with the tiles that the
# nets listed in ECO_ROUTED cross, for the checker (ECO_ROUTE_BOXES).
# A net listed for routing that has no guides gets the ones of ECO_GUIDES,
# and loses its wire. Each line of ECO_BLOCKS, {layer x1 y1 x2 y2} in
# database units, is a routing obstruction while the router runs.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ROUTE_IN) 5_route.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set round $::env(ECO_ROUND)

proc read_names {path} {
  set names [dict create]
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $file
  return $names
}
set routing [read_names $::env(ECO_ROUTING)]
set routed [read_names $::env(ECO_ROUTED)]

proc read_patches {} {
  set def_path $::env(RESULTS_DIR)/6_0_eco_held.def
  write_def $def_path
  set patches [dict create]
  set file [open $def_path]
  set section ""
  while {[gets $file line] >= 0} {
    if {[regexp {^(NETS|END NETS|SPECIALNETS|END SPECIALNETS)\M} $line -> section]} {
      continue
    }
    if {$section ne "NETS"} {
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net_name $name
    } elseif {[string match "* RECT *" $line]} {
      if {![regexp {(?:NEW|ROUTED) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
          -> layer x y x1 y1 x2 y2]} {
        utl::error FLW 1026 "cannot read the patch of $net_name in: $line"
      }
      dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $file
  file delete $def_path
  return $patches
}

# Calls segment_body for each straight segment of a net's wire, with
# segment set to {layer x1 y1 x2 y2} (half the width beyond each end unless
# the wire gives an extension), and via_body for each via, with via set to
# {via x y}.
proc wire_walk {net segment_body via_body} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  set rule ""
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
        || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
      set last {}
      if {$op == $::odb::dbWireDecoder_PATH} {
        set rule ""
      }
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      set half [expr {($rule ne "" ? [$rule getWidth] : [$layer getWidth]) / 2}]
      if {$op == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set extension $half
      } else {
        lassign [$decoder getPoint_ext] x y extension
      }
      if {[llength $last]} {
        lassign $last x0 y0 extension0
        if {$y0 == $y && $x0 != $x} {
          lassign [expr {$x0 < $x ? [list $x0 $extension0 $x $extension] : [list $x $extension $x0 $extension0]}] left left_extension right right_extension
          uplevel 1 [list set segment [list $layer [expr {$left - $left_extension}] [expr {$y - $half}] \
            [expr {$right + $right_extension}] [expr {$y + $half}]]]
          uplevel 1 $segment_body
        } elseif {$x0 == $x && $y0 != $y} {
          lassign [expr {$y0 < $y ? [list $y0 $extension0 $y $extension] : [list $y $extension $y0 $extension0]}] bottom bottom_extension top top_extension
          uplevel 1 [list set segment [list $layer [expr {$x - $half}] [expr {$bottom - $bottom_extension}] \
            [expr {$x + $half}] [expr {$top + $top_extension}]]]
          uplevel 1 $segment_body
        }
      }
      set last [list $x $y $extension]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      uplevel 1 [list set via [list [$decoder getTechVia] {*}[lrange $last 0 1]]]
      uplevel 1 $via_body
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      uplevel 1 [list set via [list [$decoder getVia] {*}[lrange $last 0 1]]]
      uplevel 1 $via_body
    }
  }
}

# special wiring with a held net's shapes: its path segments, its vias and
# its patches
proc hold {net patches} {
  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net ROUTED]
  wire_walk $net {
    lassign $segment layer x1 y1 x2 y2
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
  } {
    lassign $via master x y
    odb::dbSBox_create $swire $master $x $y NONE
  }
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
}

# The tiles (eco_check_tile um) that the wires of the named nets cross, as
# boxes that join neighbouring tiles of a row.
proc check_boxes {names} {
  set block [ord::get_db_block]
  set tile [expr {int($::env(ECO_CHECK_TILE) * $::dbu)}]
  set die [$block getDieArea]
  set tiles [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    wire_walk $net {
      lassign $segment layer x1 y1 x2 y2
      for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
        for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
          dict set tiles $j $i 1
        }
      }
    } {
      lassign $via master x y
      dict set tiles [expr {$y / $tile}] [expr {$x / $tile}] 1
    }
  }
  set boxes {}
  foreach j [lsort -integer [dict keys $tiles]] {
    set start ""
    foreach i [lsort -integer [dict keys [dict get $tiles $j]]] {
      if {$start ne "" && $i == $end + 1} {
        set end $i
        continue
      }
      if {$start ne ""} {
        lappend boxes [list [expr {$start * $tile}] [expr {$j * $tile}] [expr {($end + 1) * $tile}] [expr {($j + 1) * $tile}]]
      }
      set start $i
      set end $i
    }
    lappend boxes [list [expr {$start * $tile}] [expr {$j * $tile}] [expr {($end + 1) * $tile}] [expr {($j + 1) * $tile}]]
  }
  return $boxes
}

# Nets to route again get their guides back, from before the first round
# held them, and lose their wires.
set restored 0
if {$round > 1} {
  set file [open $::env(ECO_GUIDES)]
  while {[gets $file line] >= 0} {
    lassign $line name guides
    if {![dict exists $routing $name]} {
      continue
    }
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      foreach guide $guides {
        lassign $guide layer via x1 y1 x2 y2 congested
        odb::dbGuide_create $net [$tech findLayer $layer] [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}] \
          [odb::new_Rect $x1 $y1 $x2 $y2] $congested
      }
      incr restored
    }
  }
  close $file
}
foreach name [dict keys $routing] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1036 "round $round: no net $name to route"
  }
  if {$round > 1 && [llength [$net getGuides]] == 0} {
    utl::error FLW 1029 "round $round: no guides to route $name again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1037 "round $round: [dict size $routing] nets to route, $restored of them with guides from before the first round"

set patches [read_patches]
set held {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routing [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  hold $net [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
  dict unset patches [$net getName]
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held [list $net $wire]
}
foreach name [dict keys $patches] {
  if {![dict exists $routing $name]} {
    utl::error FLW 1024 "patches of $name found no held net"
  }
}
utl::info FLW 1025 "round $round: [llength $held] nets held, $unrouted without wires left to the router"

set obstructions {}
set file [open $::env(ECO_BLOCKS)]
while {[gets $file line] >= 0} {
  lassign $line layer x1 y1 x2 y2
  lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
}
close $file
utl::info FLW 1039 "round $round: [llength $obstructions] routing obstructions over faults of earlier rounds"

# The access points that A0 stored are kept, since the router finds none
# for the pins of held nets.
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -no_pin_access \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt
utl::info FLW 1023 "round $round: [drt::detailed_route_num_drvs] routing violations reported by the router"

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

foreach entry $held {
  lassign $entry net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

set file [open $::env(ECO_ROUTE_BOXES) w]
foreach box [check_boxes [dict keys $routed]] {
  puts $file $box
}
close $file
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)
