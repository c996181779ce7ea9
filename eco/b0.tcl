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
#
# The router does not check corner spacing between its own wires and held
# special wiring: on run 24's A0 it reported 0 violations where the routing
# check of sign-off found 8 corner-spacing faults, each between a changed
# net and a held one. So each round ends with the router's own checker on
# the tiles that the routed nets cross, with every net back as normal
# wiring. The next round routes the changed nets of each fault again, with
# a routing obstruction over each fault found so far (the fault's box and
# eco_block_margin um around it, on its layer), while the rest is held; the
# obstructions are removed before the round's database is written. Routing
# a fault's held neighbour again as well, for every fault, was tried first:
# on run 24's A0 the second round then had 11 faults, on the new paths of
# long A0 nets. So a held neighbour is routed again only where a fault comes
# back: when a round's fault lies within eco_repeat_distance um of an earlier
# round's and shares a changed net with it, every signal net of both faults
# is routed again in the next round and the obstructions over both are
# dropped. On run 44's A0 a held scan net ran on M2 over the only access
# point of a spare NOR's output, which A0 left unused: the changed net of
# that output shorted to the scan net, then around the obstruction to the
# next held net, and back, for four rounds. Clock and supply nets are never
# routed again. The rounds stop when the check is clean, or with an error
# after eco_route_rounds rounds: six, since a fault that comes back takes a
# round to route its held neighbour and one more for the changed net, and
# on run 46's A0 the third round still had a fault between a changed net and
# a held neighbour routed again. The checked tiles are eco_check_tile um square,
# read with a margin of eco_check_margin um; a fault counts when its centre
# lies in a tile and one of its nets is a changed net, since a fault at the
# edge of a checked area can be the checker's own.
#
# Each round and each check runs in a session of its own (eco/b0_route.tcl,
# eco/b0_check.tcl): within one session the router keeps its first view of
# the block, so the checker saw the held nets as special wiring and found
# none of the faults, and a second detailed_route stopped with DRT-0053.
set eco_route_rounds 6
set eco_check_tile 30
set eco_check_margin 3
set eco_block_margin 0.072
set eco_repeat_distance 1.0

set results $::env(RESULTS_DIR)
set guides_path $results/6_0_eco_guides.txt
set file [open $guides_path w]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  if {[llength $guides]} {
    puts $file [list [$net getName] $guides]
  }
}
close $file
write_db $results/6_0_eco_round_0.odb

proc write_names {path names} {
  set file [open $path w]
  foreach name $names {
    puts $file $name
  }
  close $file
}

proc session {name script} {
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set log $::env(LOG_DIR)/$name.log
  set failed [catch {exec $openroad -exit -no_init -threads $::env(NUM_CORES) $script > $log 2>@1} error]
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[string match {*FLW-10*} $line] || [string match {*ERROR*} $line] || [string match {Error*} $line]} {
      puts $line
    }
  }
  close $file
  if {$failed} {
    utl::error FLW 1035 "$name failed ($error), see $log"
  }
}

# Reads the checker's reports; returns the faults as
# {type layer x y nets {x1 y1 x2 y2}}, the box in um.
proc read_faults {stem boxes routed round} {
  set faults {}
  set seen [dict create]
  set index 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set report $stem.$index.rpt
    incr index
    if {![file exists $report]} {
      utl::error FLW 1027 "the checker wrote no report for box $box"
    }
    set file [open $report]
    set nets {}
    while {[gets $file line] >= 0} {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set nets {}
      } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        set nets {}
        foreach source [regexp -all -inline {\S+} $sources] {
          if {[regexp {^net:(.*)$} $source -> name]} {
            lappend nets $name
          }
        }
      } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
          -> bx1 by1 bx2 by2 layer]} {
        set x [expr {round(($bx1 + $bx2) / 2.0 * $::dbu)}]
        set y [expr {round(($by1 + $by2) / 2.0 * $::dbu)}]
        set ours 0
        foreach name $nets {
          if {[dict exists $routed $name]} {
            set ours 1
          }
        }
        if {$ours && $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 && ![dict exists $seen "$type $layer $x $y"]} {
          dict set seen "$type $layer $x $y" 1
          lappend faults [list $type $layer [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] $nets \
            [list $bx1 $by1 $bx2 $by2]]
        }
      } elseif {[string trim $line] ne ""} {
        utl::error FLW 1028 "cannot read the checker's line: $line"
      }
    }
    close $file
  }
  utl::info FLW 1030 "round $round: the checker found [llength $faults] faults on the ECO's nets in $index areas"
  foreach fault $faults {
    lassign $fault type layer x y nets box
    utl::info FLW 1031 "round $round: $type on $layer at ([format %.3f $x], [format %.3f $y]): [join $nets {, }]"
  }
  return $faults
}

set routing $touched
# every net that a round has routed: the changed nets and the held
# neighbours of faults that came back
set rerouted $touched
set blocks {}
set earlier {}
set ::env(ECO_GUIDES) $guides_path
set ::env(ECO_CHECK_TILE) $eco_check_tile
set ::env(ECO_CHECK_MARGIN) $eco_check_margin
for {set round 1} {1} {incr round} {
  set stem $results/6_0_eco_round_$round
  write_names $stem.routing [dict keys $routing]
  write_names $stem.routed [dict keys $rerouted]
  write_names $stem.blocks [lmap entry $blocks { lindex $entry 0 }]
  set ::env(ECO_ROUND) $round
  set ::env(ECO_ROUTE_IN) 6_0_eco_round_[expr {$round - 1}].odb
  set ::env(ECO_ROUTE_OUT) 6_0_eco_round_$round.odb
  set ::env(ECO_ROUTING) $stem.routing
  set ::env(ECO_ROUTED) $stem.routed
  set ::env(ECO_BLOCKS) $stem.blocks
  set ::env(ECO_ROUTE_BOXES) $stem.boxes
  session 6_0_eco_route_$round [file dirname [info script]]/b0_route.tcl

  set boxes {}
  set file [open $stem.boxes]
  while {[gets $file line] >= 0} {
    lappend boxes $line
  }
  close $file
  set ::env(ECO_CHECK_DB) $stem.odb
  set ::env(ECO_CHECK_BOXES) $stem.boxes
  set ::env(ECO_CHECK_REPORT) $::env(REPORTS_DIR)/6_0_eco_check_$round
  foreach old [glob -nocomplain $::env(ECO_CHECK_REPORT).*] {
    file delete $old
  }
  session 6_0_eco_check_$round [file dirname [info script]]/b0_check.tcl
  set faults [read_faults $::env(ECO_CHECK_REPORT) $boxes $rerouted $round]
  if {![llength $faults]} {
    break
  }
  if {$round >= $eco_route_rounds} {
    utl::error FLW 1032 "[llength $faults] faults left after $round routing rounds"
  }
  set routing [dict create]
  foreach fault $faults {
    lassign $fault type layer x y nets box
    set back {}
    foreach old $earlier {
      lassign $old old_x old_y old_nets
      if {abs($old_x - $x) > $eco_repeat_distance || abs($old_y - $y) > $eco_repeat_distance} {
        continue
      }
      foreach name $nets {
        if {[dict exists $rerouted $name] && $name in $old_nets} {
          lappend back $old
          break
        }
      }
    }
    foreach name $nets {
      if {[dict exists $rerouted $name]} {
        dict set routing $name 1
      }
    }
    if {[llength $back]} {
      set names $nets
      foreach old $back {
        lappend names {*}[lindex $old 2]
      }
      foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} {
          continue
        }
        if {![dict exists $rerouted $name]} {
          utl::info FLW 1040 "round [expr {$round + 1}]: the fault at ([format %.3f $x], [format %.3f $y]) came back; held net $name is routed again"
        }
        dict set routing $name 1
        dict set rerouted $name 1
      }
      set kept {}
      foreach entry $blocks {
        lassign [lindex $entry 1] block_x block_y
        if {abs($block_x - $x) > $eco_repeat_distance || abs($block_y - $y) > $eco_repeat_distance} {
          lappend kept $entry
        }
      }
      set blocks $kept
      continue
    }
    lassign $box x1 y1 x2 y2
    lappend blocks [list [list $layer {*}[lmap value [list [expr {$x1 - $eco_block_margin}] [expr {$y1 - $eco_block_margin}] \
      [expr {$x2 + $eco_block_margin}] [expr {$y2 + $eco_block_margin}]] { expr {round($value * $dbu)} }]] [list $x $y]]
  }
  foreach fault $faults {
    lassign $fault type layer x y nets box
    lappend earlier [list $x $y $nets]
  }
  utl::info FLW 1038 "round [expr {$round + 1}]: [dict size $routing] nets to route again, [llength $blocks] obstructions"
}
utl::info FLW 1034 "[dict size $touched] changed nets routed in $round rounds ([expr {[dict size $rerouted] - [dict size $touched]}] held nets routed again), the checker clean on them"
file copy -force $::env(ECO_CHECK_REPORT).antennas.log $::env(REPORTS_DIR)/6_0_eco_antennas.log
file copy -force $results/6_0_eco_round_$round.odb $results/6_1_fill.odb
for {set i 0} {$i <= $round} {incr i} {
  file delete $results/6_0_eco_round_$i.odb
}
file delete $guides_path
orfs_write_sdc $results/6_1_fill.sdc
