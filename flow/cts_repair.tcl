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

# The clock port's net runs about 150 um from the west edge to the two root
# buffers near the core's middle, driven by the SDC's BUFx2. The tree
# builder's own long-wire repair buffers a net only above 173 um (the length
# that the resizer derives for its buffers), so whether this net got its
# buffers depended on where the roots landed: run 18 got two, run 21 none,
# and there the roots' inputs read 367 and 389 ps of slew against the 320 ps
# limit, with about 60 ps more insertion delay at every sink (placement
# parasitics). At 100 um the net gets two buffers in either case, and the
# same database read 39 and 46 ps. The resizer warns (RSZ-0065) that a
# limit under 151 um adds wire delay: that is the price of the second buffer.
# The SRAM pins joined above leave the parasitics stale, and the repair
# stops (EST-0104) unless they are estimated again first.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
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
