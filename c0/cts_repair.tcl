# Repair after the clock tree: leaf buffers under the clock gates, SRAM
# clocks at the gate level and the clock port's buffer ahead of A0's repair

# the worst slew at the clock pins that a net drives
proc sink_slew {net} {
  set slew 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# placed centre of the cells of some pins, in um
proc pin_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($sum_x) / [llength $pins] / $dbu}] [expr {double($sum_y) / [llength $pins] / $dbu}]
}

# mean clock arrival at the flops, latest at the slow corner or earliest at
# the fast one
proc flop_mean_arrival {property} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set sum [expr {$sum + [get_property $pin $property]}]
      incr count
    }
  }
  expr {$sum / $count}
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Leaf buffers under the gates
#
# A gate drives its group directly while the slew at its flops stays within
# 60 ps at SS on placement parasitics, and its flops lie within 40 um. At
# 70 ps, which reads under 55 ps at TT, global route left 36 flops over
# sign-off's 60 ps at TT (run 3 of C0). A group beyond that gets a BUFx8 at the centre of
# its flops, and a group spread wider is cut along its long side into
# slices of up to 40 um, each with its own BUFx8. In the first tree the
# grant queue and read registers of the tag update spread over 66 um, and
# one BUFx16f left them at 72 ps at TT. An ICGx2 keeps one buffer: driving
# two slices 40 um apart it took 67 ps at SS and made the latest flops
# (run 3 of C0).
#
# A slice also holds at most 20 flops. Placement reads the leaf nets at
# 30 to 37 ps at TT, global route at 45 to 64 for 30 to 36 flops behind one
# BUFx8 or BUFx12, and a larger buffer does not help where the wire is the
# load (run 33 of C0: the 32 grant count flops, 11 by 8 um, at 64.2 ps
# behind a BUFx8 whose output read 32 ps).
#
# The cut runs along the group's long side only, so a slice still spans the
# group's whole extent across it: on run 46's C0 one slice of the check
# stage's flops spanned 52 by 46 um, and its BUFx16f at one end left the
# farthest flop (u_bank_seq.check_half, 74 um away) at 73.6 ps at TT. A slice
# wider than slice_span either way is therefore halved along its own long
# side until each part lies within it.
proc split_slice {sinks span_limit} {
  set xs [lsort -real -index 1 $sinks]
  set ys [lsort -real -index 2 $sinks]
  set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
  set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
  if {max($width, $height) <= $span_limit || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sorted [expr {$width >= $height ? $xs : $ys}]
  set half [expr {[llength $sinks] / 2}]
  concat [split_slice [lrange $sorted 0 [expr {$half - 1}]] $span_limit] \
    [split_slice [lrange $sorted $half end] $span_limit]
}
set slew_limit 60
set slice_span 40.0
set slice_flops 20
set leaf_buffers {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
  set sinks {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend sinks [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set width [expr {[lindex [lsort -real -index 1 $sinks] end 1] - [lindex [lsort -real -index 1 $sinks] 0 1]}]
  set height [expr {[lindex [lsort -real -index 2 $sinks] end 2] - [lindex [lsort -real -index 2 $sinks] 0 2]}]
  set span [expr {max($width, $height)}]
  if {$span <= $slice_span && [sink_slew $net] <= $slew_limit} {
    continue
  }
  set slices [expr {max(1, int(ceil($span / $slice_span)), int(ceil(double([llength $sinks]) / $slice_flops)))}]
  if {[string match ICGx2* [get_property $gate ref_name]]} {
    set slices 1
  }
  set sinks [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set size [expr {int(ceil(double([llength $sinks]) / $slices))}]
  set parts {}
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    if {$slices == 1} {
      lappend parts [lrange $sinks $first [expr {$first + $size - 1}]]
    } else {
      lappend parts {*}[split_slice [lrange $sinks $first [expr {$first + $size - 1}]] $slice_span]
    }
  }
  foreach part $parts {
    set pins {}
    foreach sink $part {
      lappend pins [lindex $sink 0]
    }
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -location [pin_centre $pins] \
      -buffer_name gate_leaf_buffer -net_name gate_leaf_clk
    lappend leaf_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] \
      -filter "direction == output"]]
  }
}

# Leaf buffers whose flops still see more than 50 ps at SS grow to BUFx12
# and then BUFx16f. At 60 ps, global route left the ten flops of the grant
# count behind one BUFx8 at 64.2 ps at TT (run 33 of C0), since placement
# reads the wire shorter than global route does.
set leaf_slew_limit 50
estimate_parasitics -placement
foreach master {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
  foreach buffer $leaf_buffers {
    if {[sink_slew [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]] > $leaf_slew_limit} {
      replace_cell $buffer $master
    }
  }
}
utl::info FLW 975 "[llength $leaf_buffers] leaf buffers under the clock gates"

# Gates on branch nets
#
# The tree builder hung a gate now and then on a branch net beside the
# buffers of the level below, where it is clocked 50 ps before the other
# gates (run 1 of C0, u_grant's refused packet counter). Such a gate joins
# the nearest net of the gate level, a net that drives gates alone.
# A buffer without an output net is one of the tree builder's dummy loads.
proc gate_nets {} {
  set nets {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    set branch 0
    foreach iterm [$net getITerms] {
      set output [[$iterm getInst] findITerm Y]
      if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        set branch 1
      }
    }
    if {!$branch} {
      lappend nets [$net getName]
    }
  }
  lsort -unique $nets
}
set level_nets [gate_nets]
set moved 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
  if {[get_full_name [get_nets -of_objects $pin]] in $level_nets} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach name $level_nets {
    foreach load [[$block findNet $name] getITerms] {
      if {[$load isInputSignal]} {
        lassign [[$load getInst] getLocation] load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
  }
  $iterm disconnect
  $iterm connect [$block findNet $best]
  incr moved
}
utl::info FLW 979 "$moved clock gates moved from a branch net to the gate level"

# Trunk and root trim
#
# The top level balances its tree against A0's insertion at SS, TT and FF,
# and C0's RVT gates and small buffers scale more from FF to SS than A0's
# BUFx24 tree. With LVT buffers above the gates, C0 came out 10 ps early at
# SS and 20 ps early at FF against A0's tree on placement parasitics (run 1
# of C0). SLVT buffers above the gate level take 21 ps off at SS and 7 at
# FF, and an LVT buffer at the root then adds back more at FF than the
# difference. repair may not resize these, so that the trim holds.
set trunk {}
foreach buffer [get_cells -quiet -filter "ref_name =~ BUF*" {clkbuf_* delaybuf_*}] {
  if {![string match clkbuf_leaf_* [get_full_name $buffer]]} {
    regsub {_(L|R|SL)$} [get_property $buffer ref_name] _SL master
    replace_cell $buffer $master
    lappend trunk $buffer
  }
}
estimate_parasitics -placement

# Clock port buffer
#
# The top level sees the clk pin's capacitance, which is this buffer's input
# and the wire to it. The tree builder put a BUFx12f 35 um in (8.4 fF at TT
# against A0's 3.1), so a BUFx6f stands where A0 has its own, 12.2 um from
# the pin, and repair may not resize it.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net clk \
  -location [list [expr {12.204 + double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu}]] \
  -buffer_name clk_port_buffer -net_name clk_port
set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set_dont_touch [get_cells [$port_buffer getName]]
utl::info FLW 977 "clk port buffer [$port_buffer getName] ([[$port_buffer getMaster] getName]) at [$port_buffer getLocation]"

# The trim buffer stands at the centre of what the port buffer drives.
set port_net [[$port_buffer findITerm Y] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
insert_buffer -buffer_cell $::env(C0_ROOT_TRIM) -load_pins $loads -location [pin_centre $loads] \
  -buffer_name clk_root_trim -net_name clk_root
lappend trunk [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
set_dont_touch $trunk
utl::info FLW 982 "[llength $trunk] trunk buffers in SLVT and a root trim of $::env(C0_ROOT_TRIM)"
estimate_parasitics -placement

# SRAM clocks at the gate level
#
# Nearly every flop is clocked through a gate and a leaf buffer, and the
# free-running register tree has few sinks left, so A0's SRAM buffers on
# that tree hung all eight tag banks on one branch and tag bank 1 came 30 ps
# early. Each SRAM here is fed from the net of the nearest clock gate, which
# stands in for the gate and its leaf buffer. Beside the SRAM, buffers 14
# to 48 um from their gate hung that feed wire on one gate-level net, whose
# gates then saw 79 ps of slew at SS (run 1 of C0). Beside the gate, one
# buffer drives the wire to the SRAM's 25 fF pin: a BUFx16f 47 um away left
# 90.4 ps at SS and 86.0 at TT at global route, a BUFx12 42 um away 94.4 at
# TT (run 33), against sign-off's 60. So an SRAM within 20 um of its gate
# gets one buffer beside its pin, and one further away two: a small one
# beside the gate, which keeps the wire off the gate-level net, and one
# beside the pin, which drives the pin alone. Sizes are the first of these
# within 5 ps of the flop mean (the worse of the slow corner's latest and
# the fast corner's earliest arrivals) with the pin's slew within 40 ps at
# SS, or else the best.
set sram_slew_limit 40
set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"]
set late_mean [flop_mean_arrival arrival_max_rise]
set early_mean [flop_mean_arrival arrival_min_rise]
set index 0
foreach entry $::wfq_sram_clocks {
  set name [lindex $entry 0]
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gate ""
  set gate_distance 0
  foreach gate_pin $gate_pins {
    lassign [[[sta::sta_to_db_pin $gate_pin] getInst] getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$gate eq "" || $distance < $gate_distance} {
      set gate $gate_pin
      set gate_distance $distance
      set gate_place [list $gate_x $gate_y]
    }
  }
  set feed [$block findNet [get_full_name [get_nets -of_objects $gate]]]

  set macro [$sram getBBox]
  set master [$db findMaster BUFx8_ASAP7_75t_L]
  if {$x < ([$macro xMin] + [$macro xMax]) / 2} {
    set beside_pin [list [expr {[$macro xMin] - 3 * [$master getWidth]}] [$box yMin]]
  } else {
    set beside_pin [list [expr {[$macro xMax] + 2 * [$master getWidth]}] [$box yMin]]
  }
  set buffer [odb::dbInst_create $block $master "sram_clkbuf_$index"]
  set output [odb::dbNet_create $block "sram_clk_$index"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation {*}$beside_pin
  $buffer setPlacementStatus PLACED
  if {$gate_distance <= 20 * $dbu} {
    [$buffer findITerm A] connect $feed
    set candidates {{} BUFx8_ASAP7_75t_L {} BUFx12_ASAP7_75t_L}
  } else {
    set first [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "sram_clkfeed_$index"]
    set wire [odb::dbNet_create $block "sram_clk_feed_$index"]
    $wire setSigType CLOCK
    [$first findITerm A] connect $feed
    [$first findITerm Y] connect $wire
    [$buffer findITerm A] connect $wire
    $first setLocation {*}$gate_place
    $first setPlacementStatus PLACED
    set candidates {}
    foreach first_size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
      foreach size {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
        lappend candidates $first_size $size
      }
    }
  }
  set best ""
  foreach {first_size size} $candidates {
    if {$best eq "" || [lindex $best 0] > 5.0} {
      if {$first_size ne ""} {
        replace_cell [get_cells sram_clkfeed_$index] $first_size
      }
      replace_cell [get_cells sram_clkbuf_$index] $size
      estimate_parasitics -placement
      set sram_pin [get_pins $name/clk]
      set offset [expr {max(abs([get_property $sram_pin arrival_max_rise] - $late_mean),
                            abs([get_property $sram_pin arrival_min_rise] - $early_mean))}]
      if {[get_property $sram_pin slew_max] > $sram_slew_limit} {
        set offset [expr {$offset + 1000.0}]
      }
      if {$best eq "" || $offset < [lindex $best 0]} {
        set best [list $offset $first_size $size]
      }
    }
  }
  lassign $best offset first_size size
  if {$first_size ne ""} {
    replace_cell [get_cells sram_clkfeed_$index] $first_size
    set stages "$first_size beside the gate and $size"
  } else {
    set stages $size
  }
  replace_cell [get_cells sram_clkbuf_$index] $size
  utl::info FLW 976 [format "%s clocked by %s (%s) from %s, %.1f um from the gate, %.1f ps from the flop mean" \
    $name [$buffer getName] $stages [$feed getName] [expr {double($gate_distance) / $dbu}] $offset]
  incr index
}
set ::wfq_sram_clocks {}
estimate_parasitics -placement

source $::env(WFQ_FLOW)/cts_repair.tcl
