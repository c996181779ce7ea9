# B0 metal-only ECO on a copy of the routed A0 block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source_step_tcl PRE GLOBAL_ROUTE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Where each port of a change's module meets A0. Bit i of a bus port takes
# bit i + offset of the A0 port. The kinds are:
#   net       the named net, or a copy of it behind buffers
#   source    the named net alone, for a net whose loads the change takes
#   register  what the register takes while reset is low, which is the
#             other input of the AND gate that clears its D pin
#   input     the input port's net behind its buffers
#   output    the net that the output port's buffers repeat
#   loads     the module output takes over every load of the named net
# The clock is not bound, since each flop is a spare on the clock tree.
set bindings {
  wfq_tie_turn     reset       net       reset                       0
  wfq_tie_turn     win_take    register  u_select.win_strobe*        0
  wfq_tie_turn     key_equal   net       u_select.u_root.key_equal   0
  wfq_tie_turn     take_half0  source    u_select.u_root.take_half0  0
  wfq_tie_turn     pick_half0  loads     u_select.u_root.take_half0  0
  wfq_zero_length  reset       net       reset                       0
  wfq_zero_length  deq_valid   input     deq_valid                   0
  wfq_zero_length  deq_ready   output    deq_ready                   0
  wfq_zero_length  deq_length  input     deq_data                    12
  wfq_zero_length  seen        loads     {status_reserved\[0\]}      0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] \
    [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# net on the one input or the output of a buffer or inverter
proc pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# points where a net's pins are
proc net_points {net} {
  set points [lmap iterm [$net getITerms] {center [$iterm getInst]}]
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend points [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}]]
  }
  return $points
}

proc find_port {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 1005 "A0 has no connected port $name"
  }
  return $port
}

# A net and every net that buffers repeat from it, port nets left out, or
# only those with the most buffers in front
proc copies {net {deepest 0}} {
  set found {}
  set level [list $net]
  while {[llength $level]} {
    set next {}
    set kept {}
    foreach candidate $level {
      if {![llength [$candidate getBTerms]]} {
        lappend kept $candidate
      }
    }
    if {[llength $kept]} {
      set found [expr {$deepest ? $kept : [concat $found $kept]}]
    }
    foreach candidate $level {
      foreach iterm [loads $candidate] {
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [pin_net $inst 1] ne "NULL"} {
          lappend next [pin_net $inst 1]
        }
      }
    }
    set level $next
  }
  if {![llength $found]} {
    utl::error FLW 1001 "[$net getName] has no copy that a spare can load"
  }
  return $found
}

# the net ahead of buffers and inverters, and the count of inverters
proc source_of {net} {
  set inversions 0
  while {[set pin [driver $net]] ne ""} {
    set inst [$pin getInst]
    if {[is_inverter $inst]} {
      incr inversions
    } elseif {![is_buffer $inst]} {
      break
    }
    set net [pin_net $inst 0]
  }
  return [list $net $inversions]
}

# The gate that clears the register in reset must be an AND2 of the
# inverted reset and the data. Another form needs a rule of its own.
proc register_data {pattern} {
  set registers {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    utl::error FLW 1002 "[llength $registers] registers match $pattern, where one is needed"
  }
  set net [[[lindex $registers 0] findITerm D] getNet]
  while {[set pin [driver $net]] ne "" && [is_buffer [$pin getInst]]} {
    set net [pin_net [$pin getInst] 0]
  }
  set data {}
  set resets 0
  if {$pin ne "" && [regexp {^AND2} [[[$pin getInst] getMaster] getName]]} {
    foreach iterm [[$pin getInst] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [source_of [$iterm getNet]] source inversions
      if {[$source getName] eq "reset" && $inversions % 2 == 1} {
        incr resets
      } else {
        lappend data [$iterm getNet]
      }
    }
  }
  if {$resets != 1 || [llength $data] != 1} {
    utl::error FLW 1003 "the D pin of $pattern is not an AND2 of the inverted reset and its data"
  }
  return [lindex $data 0]
}

# the A0 nets that can carry a module input
proc input_nets {kind name} {
  set block $::block
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 1004 "A0 has no net $name"
      }
      return [copies $net]
    }
    source {
      set net [$block findNet $name]
      if {$net eq "NULL" || [driver $net] eq ""} {
        utl::error FLW 1004 "A0 has no driven net $name"
      }
      return [list $net]
    }
    register {
      return [copies [register_data $name]]
    }
    input {
      # The hold buffers that the flow put behind an input port stay in
      # front of the spares, which take the copies with the most buffers.
      return [copies [[find_port $name] getNet] 1]
    }
    output {
      set net [[find_port $name] getNet]
      while {[set pin [driver $net]] ne "" && [is_buffer [$pin getInst]]} {
        set net [pin_net [$pin getInst] 0]
      }
      return [copies $net]
    }
  }
  utl::error FLW 1006 "$kind is no kind of input binding"
}

# A change as Yosys mapped it: the model, its ports and its cells, each a
# master and a dictionary of pins and nets
proc read_mapped {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set mapped [dict create model "" inputs {} outputs {} cells {}]
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "" || [string match #* $keyword] || $keyword eq ".end"} {
      continue
    }
    switch -- $keyword {
      .model {
        dict set mapped model [lindex $words 1]
      }
      .inputs - .outputs {
        dict lappend mapped [string range $keyword 1 end] {*}[lrange $words 1 end]
      }
      .gate {
        set pins {}
        foreach pair [lrange $words 2 end] {
          if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} {
            utl::error FLW 1007 "$path: cannot read $pair"
          }
          dict set pins $pin $net
        }
        dict lappend mapped cells [list [lindex $words 1] $pins]
      }
      default {
        utl::error FLW 1008 "$path: $keyword cannot be made from spare cells"
      }
    }
  }
  return $mapped
}

# The spare flops are SDFHx1, whose D, CLK and QN are those of the
# DFFHQNx1 that synthesis maps to. SI and SE stay on the scan chain.
proc spare_master {name} {
  if {[regexp {^DFFHQNx1_(.*)$} $name -> flavor]} {
    return SDFHx1_$flavor
  }
  return $name
}

proc is_tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set pin [driver $net]
  return [expr {$pin ne "" && [regexp {^TIELO} [[[$pin getInst] getMaster] getName]]}]
}

# A free gate has its inputs tied and its output open, a free flop its D
# pin tied.
proc is_free {inst} {
  if {[[$inst getMaster] isSequential]} {
    return [is_tie_net [[$inst findITerm D] getNet]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# A flop on a gated branch would only clock with its group.
proc free_running {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set pin [driver $net]
    if {$pin eq "" || !([is_buffer [$pin getInst]] || [is_inverter [$pin getInst]])} {
      return 0
    }
    set net [pin_net [$pin getInst] 0]
  }
  return [expr {$net ne "NULL"}]
}

# free spares by master
set free [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [is_free $inst]} {
    if {![[$inst getMaster] isSequential] || [free_running $inst]} {
      dict lappend free [[$inst getMaster] getName] $inst
    }
  }
}
foreach master [lsort [dict keys $free]] {
  utl::info FLW 1010 [format "%4d free %s" [llength [dict get $free $master]] $master]
}

# Kept nets and spare cells are dont_touch, which bars any new connection,
# so the flag is cleared for each edit and set again after it.
set touched [dict create]
proc reconnect {iterm net} {
  set old [$iterm getNet]
  set kept {}
  foreach object [list [$iterm getInst] $old $net] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Each change is built around the mean of its ends in A0, or of the cells
# and nets named here.
set homes {
  wfq_tie_turn  u_select.u_root.*
}

# Every edit below is seen by the global router, which then routes the
# changed nets alone.
global_route -start_incremental

foreach path $::env(ECO_MAPPED) {
  set change [read_mapped $path]
  set module [dict get $change model]
  set short [regsub {^wfq_} $module ""]
  set cells [dict get $change cells]

  # each port's binding, the A0 nets or loads, and where they are
  set port_nets [dict create]
  set taken [dict create]
  set ends {}
  foreach port [concat [dict get $change inputs] [dict get $change outputs]] {
    if {$port eq "clk"} {
      continue
    }
    set base $port
    set bit ""
    regexp {^(.*)\[([0-9]+)\]$} $port -> base bit
    set binding ""
    foreach {name_module name_port kind name offset} $bindings {
      if {$name_module eq $module && $name_port eq $base} {
        set binding [list $kind $name $offset]
      }
    }
    if {$binding eq ""} {
      utl::error FLW 1011 "$module port $port has no binding to A0"
    }
    lassign $binding kind name offset
    if {$bit ne ""} {
      if {$kind ni {input output}} {
        utl::error FLW 1012 "$module bus $base must be bound to a port"
      }
      set name "$name\[[expr {$bit + $offset}]\]"
    }
    if {$kind eq "loads"} {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![llength [loads $net]]} {
        utl::error FLW 1013 "A0 has no net $name with loads for $module $port"
      }
      dict set taken $port [list $net [loads $net]]
      lappend ends [mean [lmap iterm [loads $net] {center [$iterm getInst]}]]
    } else {
      set nets [input_nets $kind $name]
      dict set port_nets $port $nets
      # The reset reaches every region, so it does not place the change.
      if {$port ne "reset"} {
        lappend ends [mean [net_points [lindex $nets 0]]]
      }
    }
  }
  set home [mean $ends]
  foreach {name_module pattern} $homes {
    if {$name_module eq $module} {
      set points {}
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          lappend points [center $inst]
        }
      }
      foreach net [$block getNets] {
        if {[string match $pattern [$net getName]] && [driver $net] ne ""} {
          lappend points [center [[driver $net] getInst]]
        }
      }
      if {![llength $points]} {
        utl::error FLW 1014 "nothing in A0 matches $pattern"
      }
      set home [mean $points]
    }
  }
  utl::info FLW 1015 [format "%s: built around (%.1f, %.1f)" $short {*}$home]

  # each cell on the nearest free spare of its master
  set bound {}
  foreach cell $cells {
    set master [spare_master [lindex $cell 0]]
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
      utl::error FLW 1016 "$module needs another free $master"
    }
    set best ""
    set best_distance 1e9
    foreach inst [dict get $free $master] {
      set gap [distance [center $inst] $home]
      if {$gap < $best_distance} {
        set best $inst
        set best_distance $gap
      }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    lappend bound $best
    utl::info FLW 1017 [format "%s: %s at (%.2f, %.2f)" $short [$best getName] {*}[center $best]]
  }

  # nets of the change: A0 copies for inputs, the flop's own output net,
  # and new nets, named eco.<change>.<name>, for the rest
  set nets [dict create]
  foreach cell $cells inst $bound {
    dict for {pin name} [lindex $cell 1] {
      if {$name eq "clk" && $pin ne "CLK"} {
        utl::error FLW 1018 "$module: the clock reaches pin $pin"
      }
      if {$pin eq "QN" && [[$inst findITerm QN] getNet] ne "NULL"} {
        dict set nets $name [[$inst findITerm QN] getNet]
      }
    }
  }
  set count 0
  foreach cell $cells {
    dict for {pin name} [lindex $cell 1] {
      if {$name eq "clk" || [dict exists $nets $name] || [dict exists $port_nets $name]} {
        continue
      }
      if {$name in [dict get $change outputs]} {
        set net_name eco.$short.$name
      } else {
        set net_name eco.$short.[incr count]
      }
      dict set nets $name [odb::dbNet_create $block $net_name]
    }
  }

  # Each input takes the A0 copy nearest to the spares that load it.
  dict for {port candidates} $port_nets {
    set sinks {}
    foreach cell $cells inst $bound {
      if {$port in [dict values [lindex $cell 1]]} {
        lappend sinks [center $inst]
      }
    }
    set best ""
    set best_distance 1e9
    foreach net $candidates {
      foreach point [net_points $net] {
        set gap [distance $point [mean $sinks]]
        if {$gap < $best_distance} {
          set best $net
          set best_distance $gap
        }
      }
    }
    dict set nets $port $best
    utl::info FLW 1019 [format "%s: %s from A0 net %s, %.1f um away" $short $port [$best getName] $best_distance]
  }

  # rewiring
  foreach inst $bound {
    foreach iterm [$inst getITerms] {
      if {[is_tie_net [$iterm getNet]]} {
        reconnect $iterm ""
      }
    }
  }
  foreach cell $cells inst $bound {
    dict for {pin name} [lindex $cell 1] {
      if {$name ne "clk" && [[$inst findITerm $pin] getNet] ne [dict get $nets $name]} {
        reconnect [$inst findITerm $pin] [dict get $nets $name]
      }
    }
  }
  dict for {port entry} $taken {
    lassign $entry old pins
    foreach iterm $pins {
      reconnect $iterm [dict get $nets $port]
    }

    # A tie cell left without loads keeps its place with its output open.
    if {![llength [loads $old]] && [is_tie_net $old]} {
      set tie [driver $old]
      utl::info FLW 1020 "$short: [[$tie getInst] getName] left with its output open"
      reconnect $tie ""
      dict unset touched [$old getName]
      odb::dbNet_destroy $old
    }
  }
  utl::info FLW 1021 "$short: [llength $bound] spare cells bound"
}

# routing of the changed nets
set wires 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
utl::info FLW 1022 "[dict size $touched] nets changed, $wires of them had wires"
global_route -end_incremental

# Every other net is held as it is while the detailed router runs: its wire
# is detached and its shapes stand in as special wiring. The router then
# works on the changed nets alone and cannot move or delete a held wire. A
# plain detailed_route walks and checks every net of the die, which took
# more than 12 GB here without reaching 10% of its first pass.

# Wire patches are read back from a DEF of the block, since the wire
# decoder does not give them to Tcl.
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

# special wiring with a held net's shapes: its path segments, each with
# half its width beyond its ends unless the wire gives an extension, its
# vias and its patches
proc hold {net patches} {
  set tech [ord::get_db_tech]
  set swire [odb::dbSWire_create $net ROUTED]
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
          odb::dbSBox_create $swire $layer [expr {$left - $left_extension}] [expr {$y - $half}] \
            [expr {$right + $right_extension}] [expr {$y + $half}] NONE
        } elseif {$x0 == $x && $y0 != $y} {
          lassign [expr {$y0 < $y ? [list $y0 $extension0 $y $extension] : [list $y $extension $y0 $extension0]}] bottom bottom_extension top top_extension
          odb::dbSBox_create $swire $layer [expr {$x - $half}] [expr {$bottom - $bottom_extension}] \
            [expr {$x + $half}] [expr {$top + $top_extension}] NONE
        }
      }
      set last [list $x $y $extension]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      odb::dbSBox_create $swire [$decoder getTechVia] [lindex $last 0] [lindex $last 1] NONE
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      odb::dbSBox_create $swire [$decoder getVia] [lindex $last 0] [lindex $last 1] NONE
    }
  }
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
}

set held {}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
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
if {[dict size $patches]} {
  utl::error FLW 1024 "patches of [join [lrange [dict keys $patches] 0 4] {, }] found no held net"
}
utl::info FLW 1025 "[llength $held] nets held, $unrouted without wires left to the router"

# The access points that A0 stored are kept, since the router finds none
# for the pins of held nets.
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -no_pin_access \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
utl::info FLW 1023 "[drt::detailed_route_num_drvs] routing violations after the ECO"

foreach entry $held {
  lassign $entry net wire
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}

check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
