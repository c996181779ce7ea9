# Repair after the clock tree, with leaf buffers under the clock gates first

# the worst slew at the clock pins that a net drives
proc sink_slew {net} {
  set slew 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}

# A gate drives its group directly while the slew at its flops stays within
# 70 ps at SS, which reads under 50 ps at TT against sign-off's 60. A group
# beyond that gets one BUFx8 at the centre of its flops.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slew_limit 70
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered_gates {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
  if {[sink_slew $net] <= $slew_limit} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  foreach pin $sinks {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {double($sum_x) / [llength $sinks] / $dbu}]
  set y [expr {double($sum_y) / [llength $sinks] / $dbu}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net $net -location [list $x $y] \
    -buffer_name gate_leaf_buffer -net_name gate_leaf_clk
  lappend buffered_gates $gate
}

# Leaf buffers whose flops still see more than the limit, on groups spread
# wide, grow to BUFx12 and then BUFx16f. A group that BUFx16f cannot drive
# within the limit keeps it and is left over the limit.
estimate_parasitics -placement
set leaf_buffers {}
foreach gate $buffered_gates {
  set net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
  lappend leaf_buffers [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
}
foreach master {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} {
  foreach buffer $leaf_buffers {
    if {[sink_slew [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]] > $slew_limit} {
      replace_cell $buffer $master
    }
  }
}
utl::info FLW 975 "[llength $leaf_buffers] clock gates given a leaf buffer"

source $::env(WFQ_FLOW)/cts_repair.tcl
