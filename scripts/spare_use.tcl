# Which spare cells a database uses, for spare_count.tcl and spare_list.tcl

# A spare is free as spares.tcl left it: a gate with every input on a tie
# net and its output open, a flop with its D pin on a tie net. The B0 ECO
# names the nets that it makes eco.<change>.<name>, and a used spare belongs
# to the change whose nets reach it.
proc spare_is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_is_used {inst} {
  set master [$inst getMaster]
  if {[string match TIELO* [$master getName]]} {
    return 0
  }
  if {[$master isSequential]} {
    return [expr {![spare_is_tie_net [[$inst findITerm D] getNet]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
    if {[$iterm isInputSignal] && ![spare_is_tie_net [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

# the changes whose nets reach a spare
proc spare_changes {inst} {
  set changes {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^eco\.([^.]+)\.} [$net getName] -> change] && $change ni $changes} {
      lappend changes $change
    }
  }
  return $changes
}

proc spares {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# routed length of a net in um, from its wire's paths
proc spare_wire_length {net} {
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set length 0
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {[llength $last]} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
        $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
  return [expr {double($length) / [[$net getBlock] getDbUnitsPerMicron]}]
}
