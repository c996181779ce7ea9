# Scan chain procedures for the stitching after global placement and the
# regrouping after the clock tree

# pins behind buffers and inverters
proc scan_follow {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pins {*}[scan_follow [$out getNet]]
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# the next scan flop or scan_out buffer behind a net, and the repeaters
# passed on the way
proc scan_next {net chain} {
  set found {}
  set repeaters {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst getName] eq "scan_out_${chain}_buffer"} {
        lappend found $iterm
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend repeaters $inst
          lappend queue [$out getNet]
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 961 "Chain $chain forks or stops after [$net getName]"
  }
  return [list [lindex $found 0] $repeaters]
}

# the reset synchronizer's two stages
proc scan_synchronizer {block} {
  set first ""
  foreach iterm [scan_follow [[$block findBTerm rst_n] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
      set first [$iterm getInst]
    }
  }
  if {$first eq ""} {
    utl::error FLW 951 "No flop takes rst_n at its D pin"
  }
  set second ""
  foreach iterm [scan_follow [[$first findITerm QN] getNet]] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      set second [$iterm getInst]
    }
  }
  if {$second eq ""} {
    utl::error FLW 952 "No second synchronizer stage after [$first getName]"
  }
  utl::info FLW 953 "Reset synchronizer: [$first getName], [$second getName]"
  return [list $first $second]
}

# Consecutive flops on different clock branches put the skew between them
# on the SI hold check, so a chain visits its flops group by group, with
# the groups in the order of their flops' mean place along the chain's path
# (north through the west half of the strip, south through the east half).
# The synchronizer's second stage follows its first stage directly, so
# that the first stage feeds nothing but the second.
proc scan_order {strip key_of first_stage second_stage} {
  set strip [lsort -integer -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set groups {}
  set position 0
  foreach flop [concat $north $south] {
    set inst [lindex $flop 0]
    dict lappend groups [$key_of $inst] [list $inst $position]
    incr position
  }
  set keyed {}
  dict for {key members} $groups {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
  }
  set order {}
  foreach group [lsort -real -index 0 $keyed] {
    foreach member [lindex $group 1] {
      set inst [lindex $member 0]
      lappend order $inst
      if {$inst eq $first_stage} {
        lappend order $second_stage
      }
    }
  }
  return $order
}

# the net at a flop's clock pin
proc scan_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}
