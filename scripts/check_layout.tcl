# Floorplan and scan targets of the placed block
# usage: PLACED=x.odb SYNTH=y.odb CONFIG=flow/config.mk openroad -exit -no_init scripts/check_layout.tcl

source [file dirname [info script]]/check_procs.tcl

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

foreach name {PLACED SYNTH CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL arguments: $name is not set"
    exit 1
  }
}
set placed_path $::env(PLACED)
set synth_path $::env(SYNTH)
set config_path $::env(CONFIG)

if {[catch {
  read_db $placed_path
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
} message]} {
  puts "FAIL database: $placed_path could not be read ($message)"
  exit 1
}

# Flow settings, read as make reads them: each include in its place, so
# that a stepping's settings file can take A0's and override some of them.
# Include paths may use the settings' variables and make's dir and abspath.
set settings [dict create DESIGN_CONFIG $config_path]

proc expand {text} {
  set rounds 0
  while {[regexp -indices {\$\(([^()$]*)\)} $text whole inner]} {
    set reference [string range $text {*}$inner]
    if {[regexp {^dir\s+(.*)$} $reference -> argument]} {
      set value "[file dirname $argument]/"
    } elseif {[regexp {^abspath\s+(.*)$} $reference -> argument]} {
      set value [file normalize $argument]
    } elseif {[dict exists $::settings $reference]} {
      set value [dict get $::settings $reference]
    } else {
      error "\$($reference) is not set"
    }
    set text [string replace $text {*}$whole $value]
    if {[incr rounds] > 100} {
      error "$text refers to itself"
    }
  }
  return $text
}

proc read_settings {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*([:?]?)=\s*(.*?)\s*$} $line -> name kind value]} {
      if {$kind ne "?" || ![dict exists $::settings $name]} {
        dict set ::settings $name $value
      }
    } elseif {[regexp {^\s*include\s+(.+?)\s*$} $line -> included]} {
      read_settings [expand $included]
    }
  }
}

if {[catch {read_settings $config_path} message]} {
  puts "FAIL settings: $config_path could not be read ($message)"
  exit 1
}

# instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
  }
}

proc area {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $total
}

set misses 0
proc listed_miss {item detail} {
  global misses
  puts "MISS $item: $detail"
  incr misses
}

# A miss of a target that signoff/pending lists under a key gives its
# figure in the row's text, which the pattern picks out. An empty result
# means the key is not listed.
proc listed_figure {key pattern} {
  set path [expr {[info exists ::env(WFQ_PENDING)] ? $::env(WFQ_PENDING) : "signoff/pending"}]
  set file [open $path]
  set rows [split [read $file] "\n"]
  close $file
  foreach row $rows {
    if {[lindex $row 0] eq $key} {
      if {![regexp $pattern $row -> figure]} {
        error "the $key row in $path gives no figure"
      }
      return $figure
    }
  }
  return ""
}

# utilization
#
# A listed miss gives the figure as "fill N% of the frozen core". A synthesis
# within half a point of it is reported as the listed miss, any other as a
# failure.

item utilization {
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_path
  set synth_area [area [[[$synth_db getChip] getBlock] getInsts]]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set start [expr {100.0 * $synth_area / $core_area}]
  set placed [expr {100.0 * ([area $cells] + [area $macros]) / $core_area}]
  # C0 keeps A0's outline with fewer cells, so it gives its own band
  lassign [expr {[info exists ::env(WFQ_UTILIZATION_BAND)] ? $::env(WFQ_UTILIZATION_BAND) : {45.5 46.5}}] low high
  set target [expr {[info exists ::env(WFQ_UTILIZATION_BAND)] ? "$low to $high%" : "46%"}]
  set key [expr {[info exists ::env(WFQ_UTILIZATION_KEY)] ? $::env(WFQ_UTILIZATION_KEY) : "utilization"}]
  set detail [format "synthesized cells and macros %.1f um2 on a core of %.1f um2 = %.2f%% (target %s); placed %.1f%%" \
    $synth_area $core_area $start $target $placed]
  set listed [listed_figure $key {fill ([0-9.]+)% of the frozen core}]
  if {$start >= $low && $start <= $high} {
    result utilization 1 $detail
  } elseif {$listed ne "" && abs($start - $listed) <= 0.5} {
    listed_miss utilization "$detail, listed in signoff/pending as $key ($listed%)"
  } else {
    result utilization 0 $detail
  }
}

# outline
item outline {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  result "outline ratio" [expr {abs($ratio / 1.3 - 1.0) <= 0.01}] \
    [format "die %.3f x %.3f um, width/height %.3f (target 1.3)" [um [$die dx]] [um [$die dy]] $ratio]
}

# macros
item "macro placement" {
  set problems {}
  set tag_banks 0
  set weight_banks 0
  set band_top [um [$core yMax]]
  set west_limit [expr {[um [$core xMin]] + 38.0}]
  set weight_east 0.0
  set tag_west 1e9
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
      fakeram_256x64 { incr tag_banks; set tag_west [expr {min($tag_west, [um [$box xMin]])}] }
      fakeram_256x128 { incr weight_banks; set weight_east [expr {max($weight_east, [um [$box xMax]])}] }
      default { lappend problems "$name is an unexpected macro" }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend problems "$name leaves the core"
    }
    if {[um [$box yMin]] < $band_top - 84.0 - 0.5} {
      lappend problems "$name is below the 84 um north band"
    }
    if {[um [$box xMin]] < $west_limit - 0.5} {
      lappend problems "$name is in the 38 um west strip"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if {$tag_banks != 8 || $weight_banks != 2} {
    lappend problems "$tag_banks tag banks and $weight_banks weight banks"
  }
  if {$weight_east > $tag_west} {
    lappend problems "the weight banks are not west of the tag banks"
  }
  result "macro placement" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "8 tag and 2 weight banks in the north band, east of the west strip, weight banks west"}]
}

item "macro orientation" {
  set problems {}
  foreach inst $macros {
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
      lappend problems "[$inst getName] is $orientation"
      continue
    }
    # the pin edge (west in R0, east in MY) must face a 15 um channel
    set box [$inst getBBox]
    set edge [expr {$orientation eq "R0" ? [um [$box xMin]] : [um [$box xMax]]}]
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {$orientation eq "R0" && [um [$other_box xMax]] <= $edge && $edge - [um [$other_box xMax]] < 15.0 - 0.01} {
        lappend problems "[$inst getName] has [format %.2f [expr {$edge - [um [$other_box xMax]]}]] um in front of its pins"
      }
      if {$orientation eq "MY" && [um [$other_box xMin]] >= $edge && [um [$other_box xMin]] - $edge < 15.0 - 0.01} {
        lappend problems "[$inst getName] has [format %.2f [expr {[um [$other_box xMin]] - $edge}]] um in front of its pins"
      }
    }
  }
  result "macro orientation" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "all R0 or MY, pins facing channels of 15 um or more"}]
}

item "macro keep-out" {
  set halo_x [dict get $settings MACRO_ROWS_HALO_X]
  set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
  set problems {}
  foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - round($halo_x * $dbu)}]
    set right [expr {[$box xMax] + round($halo_x * $dbu)}]
    set bottom [expr {[$box yMin] - round($halo_y * $dbu)}]
    set top [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
        lappend problems "[$cell getName] within the keep-out of [$inst getName]"
      }
    }
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > $left && [$row_box xMin] < $right && [$row_box yMax] > $bottom && [$row_box yMin] < $top} {
        lappend problems "row [$row getName] within the keep-out of [$inst getName]"
      }
    }
  }
  result "macro keep-out" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] intrusions, first: [lindex $problems 0]" : "no cell or row within $halo_x x $halo_y um of a macro"}]
}

# pins
item "pin sides" {
  set problems {}
  set west 0
  set south 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend problems "$name has no pin"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    if {[regexp {^scan_} $name]} {
      if {[$box yMin] != [$die yMin]} {
        lappend problems "$name is off the south edge"
      } else {
        incr south
      }
    } else {
      if {[$box xMin] != [$die xMin]} {
        lappend problems "$name is off the west edge"
      } else {
        incr west
      }
    }
  }
  result "pin sides" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$west functional pins west, $south scan pins south"}]
}

# routing layers
item "routing layers" {
  set top [[$tech findLayer M7] getRoutingLevel]
  set problems {}
  set max_layer [dict get $settings MAX_ROUTING_LAYER]
  if {[[$tech findLayer $max_layer] getRoutingLevel] > $top} {
    lappend problems "MAX_ROUTING_LAYER is $max_layer"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {$level < 8} {
            lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
          }
        } elseif {$level > $top} {
          lappend problems "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  # Signal wires and vias, shape by shape. Those on M7 are kept for the M7
  # reservation below: wire segments by their box, and vias by their M7
  # enclosure about the via's centre.
  set wires 0
  set ::m7_signal_boxes {}
  set m7 [$tech findLayer M7]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wires
    set high ""
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set layer [$path_shape cget -layer]
        if {[$layer getRoutingLevel] > $top && $high eq ""} {
          set high [$layer getName]
        }
        if {$layer ne $m7} {
          continue
        }
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend ::m7_signal_boxes [list [$net getName] [$shape xMin] [$shape xMax]]
          continue
        }
        set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
        foreach box [[$shape getTechVia] getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend ::m7_signal_boxes [list [$net getName] [expr {$center + [$box xMin]}] [expr {$center + [$box xMax]}]]
          }
        }
      }
    }
    if {$high ne ""} {
      lappend problems "[$net getName] has a wire on $high"
    }
  }
  result "routing layers" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals on M7 at most (MAX_ROUTING_LAYER $max_layer, $wires routed nets), supply pins on M8 and M9"}]
}

item "M7 reservation" {
  set layer [$tech findLayer M7]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set reserved {}
  set index 0
  foreach x [$grid getGridX] {
    if {$index % 3 == 0} {
      lappend reserved $x
    }
    incr index
  }

  # obstructions, full height, one on each reserved track
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
  }
  set problems {}
  foreach x $reserved {
    if {![dict exists $covered $x]} {
      lappend problems "track at [format %.3f [um $x]] um has no obstruction"
      continue
    }
    lassign [dict get $covered $x] left right
    if {$left > $x - $half || $right < $x + $half} {
      lappend problems "track at [format %.3f [um $x]] um is covered only partly"
    }
  }

  # no M7 shape of ours within a spacing of a reserved wire
  set shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        incr shapes
        set first [lsearch -sorted -integer -bisect $reserved [expr {[$box xMax] + $half + $spacing - 1}]]
        if {$first >= 0 && [lindex $reserved $first] > [$box xMin] - $half - $spacing} {
          lappend problems "[$net getName] M7 shape at [format %.3f [um [$box xMin]]] um on a reserved track"
        }
      }
    }
  }
  foreach entry $::m7_signal_boxes {
    lassign $entry name left right
    set first [lsearch -sorted -integer -bisect $reserved [expr {$right + $half + $spacing - 1}]]
    if {$first >= 0 && [lindex $reserved $first] > $left - $half - $spacing} {
      lappend problems "$name M7 signal shape at [format %.3f [um $left]] um on a reserved track"
    }
  }
  result "M7 reservation" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] problems, first: [join [lrange $problems 0 2] {; }]" : "[llength $reserved] reserved tracks obstructed over the die height, $shapes M7 supply shapes and [llength $::m7_signal_boxes] M7 signal shapes clear of them"}]
}

# scan
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Inputs and ports that a net reaches through buffers and inverters.
proc reach {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reach [$out getNet]]
        }
      }
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

item "scan chains" {
  set problems {}
  set too_long {}
  set flops {}
  foreach inst $cells {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      if {[string match SDFH* [$master getName]]} {
        dict set flops [$inst getName] 0
      } else {
        lappend problems "[$inst getName] is a [$master getName], not a scan flop"
      }
    }
  }

  # reset synchronizer: the flop with rst_n at D, and the flop after it
  set first_stage ""
  foreach target [reach [[$block findBTerm rst_n] getNet]] {
    lassign $target kind object
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "D"} {
      set first_stage [[$object getInst] getName]
    }
  }
  if {$first_stage eq ""} {
    lappend problems "no flop takes rst_n"
  }

  set ports 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      incr ports
    }
  }
  if {$ports == 0} {
    lappend problems "no scan_in port"
  }
  set chains 0
  set longest 0
  set chain_ends {}
  for {set chain 0} {$chain < $ports} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] is missing or open"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set last ""
    while 1 {
      set next {}
      set port ""
      foreach target [reach $net] {
        lassign $target kind object
        if {$kind eq "port"} {
          set port $object
        } elseif {[[$object getMTerm] getName] eq "SI"} {
          lappend next [$object getInst]
        }
      }
      if {[llength $next] > 1} {
        lappend problems "chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      if {[llength $next] == 0} {
        if {$port ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends at '$port' after $length flops"
        }
        break
      }
      set flop [lindex $next 0]
      if {![dict exists $flops [$flop getName]]} {
        lappend problems "chain $chain runs through [$flop getName], not a scan flop"
        break
      }
      if {[dict get $flops [$flop getName]]} {
        lappend problems "[$flop getName] is in two chains"
        break
      }
      dict set flops [$flop getName] 1
      incr length
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend problems "chain $chain stops at [$flop getName] with QN open"
        break
      }
    }
    if {$last ne ""} {
      lappend chain_ends [$last getName]
    }
    incr chains
    set longest [expr {max($longest, $length)}]
    if {$length > 420} {
      lappend too_long "chain $chain has $length flops"
    }
  }
  set unchained [llength [lsearch -all [dict values $flops] 0]]
  if {$unchained} {
    lappend problems "$unchained scan flops on no chain"
  }

  # The synchronizer's first stage may feed only its second stage.
  if {$first_stage ne ""} {
    if {$first_stage in $chain_ends} {
      lappend problems "a chain ends on the synchronizer's first stage $first_stage"
    }
    set loads {}
    foreach target [reach [[[$block findInst $first_stage] findITerm QN] getNet]] {
      lassign $target kind object
      if {$kind eq "port"} {
        lappend loads $object
      } else {
        lappend loads [[$object getInst] getName]
      }
    }
    if {[llength [lsort -unique $loads]] != 1} {
      lappend problems "the synchronizer's first stage $first_stage feeds [lsort -unique $loads]"
    }
  }

  # every scan enable from scan_en
  set enabled 0
  foreach target [reach [[$block findBTerm scan_en] getNet]] {
    lassign $target kind object
    if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE" && [string match SDFH* [[[$object getInst] getMaster] getName]]} {
      incr enabled
    }
  }
  if {$enabled != [dict size $flops]} {
    lappend problems "scan_en reaches $enabled of [dict size $flops] scan flops"
  }

  # Chains over the limit are a listed miss when signoff/pending gives a
  # longest chain ("longest N flops") that this one does not pass.
  set key [expr {[info exists ::env(WFQ_CHAINS_KEY)] ? $::env(WFQ_CHAINS_KEY) : "scan-chains"}]
  set summary "$chains chains scan_in\[i\] to scan_out\[i\], [dict size $flops] flops, longest $longest (limit 420), synchronizer first stage $first_stage inside a chain"
  set listed [listed_figure $key {longest ([0-9]+) flops}]
  if {[llength $problems] || ([llength $too_long] && ($listed eq "" || $longest > $listed))} {
    result "scan chains" 0 [join [lrange [concat $problems $too_long] 0 4] "; "]
  } elseif {[llength $too_long]} {
    listed_miss "scan chains" "$summary, listed in signoff/pending as $key (longest $listed flops)"
  } else {
    result "scan chains" 1 $summary
  }
}

# spares
set spare_groups {}
foreach inst $cells {
  if {[regexp {^spare_([^_]+)_} [$inst getName] -> group]} {
    dict lappend spare_groups $group $inst
  }
}

item "spare spacing" {
  set halo_x [dict get $settings MACRO_ROWS_HALO_X]
  set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
  set centers {}
  dict for {group insts} $spare_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set sum_y [expr {$sum_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    lappend centers [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
  }
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
      [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
  }

  # Every point of the core on a 1 um raster where cells can stand, that is
  # outside the macros and their keep-out. The macros' own area is reported.
  set worst 0.0
  set worst_at {}
  set worst_macro 0.0
  for {set x [expr {[um [$core xMin]] + 0.5}]} {$x < [um [$core xMax]]} {set x [expr {$x + 1.0}]} {
    for {set y [expr {[um [$core yMin]] + 0.5}]} {$y < [um [$core yMax]]} {set y [expr {$y + 1.0}]} {
      set nearest 1e9
      foreach center $centers {
        set nearest [expr {min($nearest, hypot([lindex $center 0] - $x, [lindex $center 1] - $y))}]
      }
      set in_macro 0
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set in_macro 1
        }
      }
      if {$in_macro} {
        set worst_macro [expr {max($worst_macro, $nearest)}]
      } elseif {$nearest > $worst} {
        set worst $nearest
        set worst_at [list $x $y]
      }
    }
  }
  result "spare spacing" [expr {[llength $centers] && $worst <= 20.0}] \
    [format "%d groups, farthest point where cells can stand %.1f um from a group, at (%s) (limit 20); inside the macros and keep-outs %.1f um" \
      [llength $centers] $worst [join $worst_at ", "] $worst_macro]
}

item "spare area" {
  set spares {}
  dict for {group insts} $spare_groups {
    lappend spares {*}$insts
  }
  set share [expr {100.0 * [area $spares] / [area $cells]}]
  set flops 0
  foreach inst $spares {
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
  }
  result "spare area" [expr {$share >= 2.0 && $share <= 3.0}] \
    [format "%d spare cells (%d scan flops), %.1f um2 of %.1f um2 = %.2f%% (2 to 3%%)" \
      [llength $spares] $flops [area $spares] [area $cells] $share]
}

# threshold voltage mix
item "SLVT share" {
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / [llength $cells]}]
  result "SLVT share" [expr {$share <= 35.0}] \
    [format "%d of %d cells = %.1f%% (limit 35%%)" $slvt [llength $cells] $share]
}

# supplies
item "supply connections" {
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  result "supply connections" [expr {$open == 0}] "$open supply pins open"
}

if {$failures} {
  puts "check_layout: $failures items failed"
  exit 1
}
if {$misses} {
  puts "check_layout: $misses items missed as signoff/pending lists, every other item passed"
} else {
  puts "check_layout: all items passed"
}
exit 0
