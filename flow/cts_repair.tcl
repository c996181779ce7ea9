# Repair after the clock tree

set block [ord::get_db_block]

# Each SRAM clock pin joins the nearest leaf net of the ungated register
# tree: a net reached from the clock port through buffers and inverters
# alone that also clocks flops.
proc clock_tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CLKBUF|HB)} $name]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $name]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own, fed from the net that feeds the
# nearest leaf buffer, so that it is clocked with the flops of that leaf
# and adds no load to it.
set leaves [clock_tree_leaves [[$block findBTerm clk] getNet]]
set index 0
foreach entry $::wfq_sram_clocks {
  lassign $entry name old_net
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
        set location [$driver getBBox]
        set distance [expr {abs([$location xMin] - $x) + abs([$location yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $driver
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "no leaf of the register tree found for $name"
  }
  set feed ""
  foreach iterm [$best getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      set feed [$iterm getNet]
    }
  }
  set master [$best getMaster]
  set buffer [odb::dbInst_create $block $master "sram_clkbuf_$index"]
  set output [odb::dbNet_create $block "sram_clk_$index"]
  $output setSigType CLOCK
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT { [$buffer findITerm [$mterm getName]] connect $feed }
      OUTPUT { [$buffer findITerm [$mterm getName]] connect $output }
    }
  }
  $pin connect $output

  # The buffer stands beside the SRAM's clock pin. When it stood beside the
  # branch buffer that feeds it, 6 to 50 um away, global route gave tag
  # bank 3's clock net 49 fF and 171 ps of wire, and its hold repair
  # failed at that bank's inputs (run 15).
  set macro [[$block findInst $name] getBBox]
  if {$x < ([$macro xMin] + [$macro xMax]) / 2} {
    $buffer setLocation [expr {[$macro xMin] - 3 * [$master getWidth]}] [$box yMin]
  } else {
    $buffer setLocation [expr {[$macro xMax] + 2 * [$master getWidth]}] [$box yMin]
  }
  $buffer setPlacementStatus PLACED
  utl::info FLW 973 [format "%s clocked by %s from %s, beside leaf %s %.1f um away" $name \
    [$buffer getName] [$feed getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}
source $::env(WFQ_FLOW)/supplies.tcl
detailed_placement

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here before repair.
set ::clock_tree_built 1
read_sdc $::env(WFQ_SDC)

source $::env(WFQ_FLOW)/scan_reorder.tcl

source $::env(WFQ_FLOW)/hold_cells.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
