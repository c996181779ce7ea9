# Abstract of the routed block for the top level

read_db $::env(WFQ_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# The reserved M7 tracks are the full-height keep-outs that
# flow/m7_reserve.tcl laid on M7. Each keep-out, widened by the layer's
# spacing on both sides, is left open in the abstract, so that a top-level
# wire on the track clears our obstructions.
set spacing [$m7 getSpacing]
set channels {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend channels [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
  }
}
if {![llength $channels]} {
  error "the database has no M7 keep-outs for the reserved tracks"
}
set channels [lsort -integer -index 0 $channels]

# M7 is obstructed everywhere between the open channels.
set m7_rects {}
set left [$die xMin]
foreach channel $channels {
  lassign $channel channel_left channel_right
  if {$channel_left > $left} {
    lappend m7_rects "     RECT  [um $left] [um [$die yMin]] [um $channel_left] [um [$die yMax]] ;"
  }
  set left [expr {max($left, $channel_right)}]
}
if {$left < [$die xMax]} {
  lappend m7_rects "     RECT  [um $left] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
}

# Above M7 the block has only its supply straps, which are its pins, since
# signal routing stops at M7 (check_layout.tcl holds that). The abstract
# then obstructs nothing there, and the top level sees the straps as pins
# alone.
set top_level [$m7 getRoutingLevel]
foreach net [$block getNets] {
  set pins {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      lappend pins {*}[$pin getBoxes]
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] <= $top_level} {
        continue
      }
      set inside 0
      foreach pin $pins {
        if {[$pin getTechLayer] eq [$box getTechLayer] && [$pin xMin] <= [$box xMin] && [$pin yMin] <= [$box yMin]
            && [$pin xMax] >= [$box xMax] && [$pin yMax] >= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        error "[$net getName] has a [[$box getTechLayer] getName] shape at ([um [$box xMin]], [um [$box yMin]]) outside its pins"
      }
    }
  }
}

# nor do the cells and macros
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
      error "$name has an obstruction on [[$box getTechLayer] getName]"
    }
  }
}

# Every layer the block uses is first obstructed whole. Then M7 keeps only
# the strips between the channels, and the layers above M7 lose theirs.
set whole [file rootname $::env(WFQ_OUT)].whole.lef
write_abstract_lef -bloat_occupied_layers $whole
set source_file [open $whole]
set lines [split [read $source_file] "\n"]
close $source_file
file delete $whole

set out [list "# wfq_slice abstract, revision $::env(WFQ_REVISION), written by flow/views/abstract.tcl"]
set in_obstruction 0
set layer ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$layer eq "M7"} {
      lappend out $line {*}$m7_rects
      incr replaced
      continue
    }
    if {$level > $top_level} {
      continue
    }
  } elseif {$in_obstruction && [regexp {^\s*RECT\s} $line]} {
    if {$layer eq "M7" || [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      continue
    }
  }
  lappend out $line
}
if {$replaced != 1} {
  error "write_abstract_lef gave no M7 obstruction to replace"
}
set target [open $::env(WFQ_OUT) w]
puts -nonewline $target [join $out "\n"]
close $target
utl::info FLW 991 "Abstract with [llength $channels] open M7 channels and [llength $m7_rects] M7 obstructions"
