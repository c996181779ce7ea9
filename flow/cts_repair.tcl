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

set leaves [clock_tree_leaves [[$block findBTerm clk] getNet]]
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
        set driver [[$iterm getInst] getBBox]
        set distance [expr {abs([$driver xMin] - $x) + abs([$driver yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 972 "no leaf of the register tree found for $name"
  }
  $pin connect $best
  utl::info FLW 973 [format "%s clock on %s, driver %.1f um away" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here before repair.
set ::clock_tree_built 1
read_sdc $::env(WFQ_SDC)

# scan_en is released for repair, so that shift paths get their hold buffers
# along with the functional ones.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
