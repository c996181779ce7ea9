# Timing of the placed C0 block at SS, in the mode of the SDC given

# Only the SS views are read, so every figure here is the slow corner's.
# Scan flops, clock gates, derates and uncertainty come in with the database
# and the SDC. Clocks are ideal before the tree.
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(WFQ_DB)
# scripts/check_sdc_log.sh reads the messages between these two lines: a
# warning there is a constraint that matched nothing.
# A database with a clock tree is timed with propagated clocks.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
puts "SDC read: begin $::env(WFQ_SDC)"
read_sdc $::env(WFQ_SDC)
puts "SDC read: end"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source [file dirname [info script]]/../flow/setup.tcl
if {[info exists ::env(WFQ_SPEF)]} {
  read_spef $::env(WFQ_SPEF)
  set parasitics "extracted ($::env(WFQ_SPEF))"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set output $::env(WFQ_REPORT)
set report [open $output w]
proc line {text} {
  upvar #0 report report
  puts $report $text
  puts $text
}

# cells
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
line "Database $::env(WFQ_DB), constraints $::env(WFQ_SDC)"
line "Corner SS (0.63 V, 100 C), parasitics $parasitics, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
line [format "Cells %d (taps and macros not counted), SLVT %d (%.1f%%)" \
  $cells $slvt [expr {100.0 * $slvt / $cells}]]

# slack; each mode has one clock
set clock [get_name [lindex [all_clocks] 0]]
line [format "Clock %s: WNS %.1f ps, TNS %.1f ps, %d failing setup endpoints, worst hold %.1f ps" \
  $clock [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Root of the selection tree: its cells or kept nets, if they survived flat
# synthesis, and the winner registers that it loads.
set root [concat [get_cells -quiet {u_select.u_root.*}] [get_nets -quiet {u_select.u_root.*}]]
set path ""
if {[llength $root]} {
  set path [lindex [find_timing_paths -through $root -path_delay max] 0]
}
if {$path ne ""} {
  line [format "Through u_select/u_root (%d cells and nets): worst slack %.1f ps" \
    [llength $root] [get_property $path slack]]
} elseif {[llength $root]} {
  line "Through u_select/u_root ([llength $root] cells and nets): no timed path in this mode"
} else {
  line "Through u_select/u_root: nothing of that name survived synthesis"
}
# C0 gates the winner registers. In shift mode the gates hold their test
# enable at 1, OpenSTA passes no clock edge through them, and no path ends
# at these registers.
set winners [get_cells -quiet {u_select.win_flow* u_select.win_tag*}]
if {[llength $winners]} {
  set path [lindex [find_timing_paths -to [get_pins -of_objects $winners -filter "direction == input"] \
    -path_delay max] 0]
  if {$path ne ""} {
    line [format "Into the winner registers (%d flops): worst slack %.1f ps" \
      [llength $winners] [get_property $path slack]]
  } else {
    line "Into the winner registers ([llength $winners] flops): no timed path in this mode"
  }
} else {
  line "Winner registers: none found"
}
close $report

# worst paths
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $output
if {[llength $root]} {
  report_checks -path_delay max -through $root -fields {fanout} -digits 1 >> $output
}
report_checks -path_delay min -digits 1 >> $output

# An unconstrained endpoint or an unclocked register fails the run in
# either mode.
set problems [sta::check_timing_cmd 0 0 0 1 1 0 0]
set report [open $output a]
foreach problem $problems {
  puts $report [join [lrange $problem 0 20] "\n  "]
}
close $report
if {[llength $problems]} {
  utl::error FLW 961 "[join [lmap problem $problems {lindex $problem 0}] {, }] in $::env(WFQ_SDC)"
}
