# Die and core, frozen at RTL freeze

# The outline is handed to chip integration as an abstract, so it is fixed
# here and never follows a synthesis run. The frozen RTL filled 45.9% of the
# core (run 13). The bank sequencer's second context raised that to 49.6%
# (run 41), a miss of the 46% target that signoff/pending lists, so a
# synthesis more than a point off 49.6% stops the floorplan instead.
set ::env(DIE_AREA) "0 0 217.998 167.670"
set ::env(CORE_AREA) "2.160 2.160 215.838 165.510"
set core_area [expr {(215.838 - 2.160) * (165.510 - 2.160)}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $synth_area / $core_area}]
puts [format "Floorplan: synthesized area %.1f um2, core %.1f um2 (%.1f%%), die %s" \
  $synth_area $core_area $utilization $::env(DIE_AREA)]
if {abs($utilization - 49.6) > 1.0} {
  utl::error FLW 904 [format "Synthesized utilization %.1f%% is off 49.6%% by more than a point at the frozen outline" $utilization]
}

# Half select of the selection root

# Flat synthesis folds the root muxes into the bypass merges: every winner
# flow bit is one mux with a "not taken" term for tree 0, tree 1 and the
# bypass. Only the tree 1 term (an OR2 of take_half0 and the bypass taking
# half 1) is built from take_half0, and the other two come from the compares
# directly, so the metal-only tie-break would have to gate all three. We
# rebuild the tree 0 and bypass terms from take_half0 and the two half
# merge signals, which leaves take_half0 the one select of the root, and
# keep the synthesized netlist otherwise as it is. The inputs that the new
# gates use are found by the structure that synthesis gave run 16's
# netlist, and any other structure stops the floorplan.
proc root_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc root_master {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc root_pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# input pins behind a net and its buffers
proc root_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [root_master $iterm]]} {
      lappend sinks {*}[root_sinks [root_pin_net [$iterm getInst] Y]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# the net ahead of any buffers
proc root_source {net} {
  while {[set pin [root_driver $net]] ne "" && [string match BUF* [root_master $pin]]} {
    set net [root_pin_net [$pin getInst] A]
  }
  return $net
}

proc root_cell {master name connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
}

# take_half0 and the tree 1 term
set take [$block findNet u_select.u_root.take_half0]
if {$take eq "NULL" || [set take_pin [root_driver $take]] eq ""} {
  utl::error FLW 905 "No driven net u_select.u_root.take_half0"
}
set take_gate [$take_pin getInst]
set take_loads [root_sinks $take]
if {![string match OAI21* [root_master $take_pin]] || [llength $take_loads] != 1
    || ![string match OR2* [root_master [lindex $take_loads 0]]]} {
  utl::error FLW 906 "take_half0 is not an OAI21 that drives one OR2"
}
set tree1_gate [[lindex $take_loads 0] getInst]
set tree1_off [root_pin_net $tree1_gate Y]
set bypass_takes1 [root_pin_net $tree1_gate [expr {[root_pin_net $tree1_gate A] eq $take ? "B" : "A"}]]
set tree0_off [root_pin_net $take_gate B]

# The bypass taking half 1 is a NOR2 that shares one OR input of
# take_half0's gate. The other OR input is the bypass not taking half 0.
set nor [root_driver $bypass_takes1]
if {$nor eq "" || ![string match NOR2* [root_master $nor]]} {
  utl::error FLW 907 "The bypass taking half 1 is not a NOR2"
}
set nor_inputs [list [root_pin_net [$nor getInst] A] [root_pin_net [$nor getInst] B]]
set bypass_skips0 [lmap pin {A1 A2} {
  set net [root_pin_net $take_gate $pin]
  if {$net in $nor_inputs} continue
  set net
}]
if {[llength $bypass_skips0] != 1} {
  utl::error FLW 908 "No single input of take_half0's gate carries the bypass not taking half 0"
}
set bypass_skips0 [lindex $bypass_skips0 0]

# winner muxes and their bypass term
set muxes [lsort -unique [lmap iterm [root_sinks $tree1_off] {$iterm getInst}]]
set bypass_off {}
foreach mux $muxes {
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set source [root_source $net]
    set pin [root_driver $source]
    if {$source ni [list $tree0_off $tree1_off] && $pin ne ""
        && ![[[$pin getInst] getMaster] isSequential] && ![string match INV* [root_master $pin]]} {
      lappend bypass_off $source
    }
  }
}
set bypass_off [lsort -unique $bypass_off]
if {[llength $muxes] != 12 || [llength $bypass_off] != 1} {
  utl::error FLW 909 "The tree 1 term drives [llength $muxes] muxes with [llength $bypass_off] bypass terms"
}

# The gates behind the new terms' inputs and the old bypass term read the
# old tree 0 term, and keep it.
set keep [list $take_gate]
set pending [list $bypass_off $bypass_skips0 $bypass_takes1]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set pin [root_driver $net]
  if {$pin eq "" || [[[$pin getInst] getMaster] isSequential] || [$pin getInst] in $keep} {
    continue
  }
  lappend keep [$pin getInst]
  foreach iterm [[$pin getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}

# tree 0 off = take_half0 nand not bypass_takes0
# bypass off = (take_half0 or not bypass_takes1) and (take_half0 nand bypass_takes0)
foreach name {tree0_off bypass_off bypass_takes0 bypass_takes1_n bypass_half0_off} {
  set term($name) [odb::dbNet_create $block u_select.u_root.$name]
}
root_cell NAND2x1_ASAP7_75t_R u_select.u_root.tree0_off_nand \
  [list A $take B $bypass_skips0 Y $term(tree0_off)]
root_cell INVx1_ASAP7_75t_R u_select.u_root.bypass_takes0_inv \
  [list A $bypass_skips0 Y $term(bypass_takes0)]
root_cell NAND2x1_ASAP7_75t_R u_select.u_root.bypass_half0_nand \
  [list A $take B $term(bypass_takes0) Y $term(bypass_half0_off)]
root_cell INVx1_ASAP7_75t_R u_select.u_root.bypass_takes1_inv \
  [list A $bypass_takes1 Y $term(bypass_takes1_n)]
root_cell OA21x2_ASAP7_75t_R u_select.u_root.bypass_off_oa \
  [list A1 $take A2 $term(bypass_takes1_n) B $term(bypass_half0_off) Y $term(bypass_off)]

set moved 0
foreach {old_net new_net} [list $tree0_off $term(tree0_off) $bypass_off $term(bypass_off)] {
  foreach iterm [root_sinks $old_net] {
    if {[$iterm getInst] ni $keep} {
      $iterm disconnect
      $iterm connect $new_net
      incr moved
    }
  }
}
utl::info FLW 910 "Built the tree 0 and bypass terms of [llength $muxes] winner muxes from take_half0 ($moved pins)"

# Repair must not clone or buffer the select, or the loads that B0 gates
# would no longer share one net.
$take setDoNotTouch 1

# The selection root keeps its key-equal net for a later metal-only change,
# though nothing reads it yet. Its driver is set dont_touch, or the dead
# logic pass of this stage removes it.
foreach net [$block getNets] {
  if {![regexp {u_select[./\\]+u_root[./\\]} [$net getName]]} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength $drivers]} {
    foreach inst $drivers {
      $inst setDoNotTouch 1
    }
    $net setDoNotTouch 1
    utl::info FLW 903 "Kept [$net getName], driven by [join [lmap inst $drivers {$inst getName}] {, }]"
  }
}
