# Clock skew between consecutive flops of every scan chain, at FF

source [file dirname [info script]]/ff_corner.tcl
read_db $::env(WFQ_DB)
set ::env(WFQ_FLOW) [file dirname [info script]]/../flow

# regrouped in this session only, to measure the order before writing it
if {[info exists ::env(WFQ_REORDER)]} {
  source $::env(WFQ_FLOW)/scan_reorder.tcl
}

set ::clock_tree_built 1
read_sdc $::env(WFQ_SDC)
set_propagated_clock [all_clocks]
source $::env(WFQ_FLOW)/setup.tcl
if {[info exists ::env(WFQ_SPEF)]} {
  read_spef $::env(WFQ_SPEF)
} else {
  estimate_parasitics -placement
}

# Each link: capture arrival minus launch arrival, which the SI hold check
# loses, and whether both flops sit on one leaf net.
source $::env(WFQ_FLOW)/scan_procs.tcl
set block [ord::get_db_block]
set links {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set launch ""
  set capture [[lindex [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet] $chain] 0] getInst]
  while {[string match SDFH* [[$capture getMaster] getName]]} {
    if {$launch ne ""} {
      set early [get_property [get_pins [$launch getName]/CLK] arrival_max_rise]
      set late [get_property [get_pins [$capture getName]/CLK] arrival_max_rise]
      set same [expr {[scan_clock_net $launch] eq [scan_clock_net $capture]}]
      lappend links [list [expr {$late - $early}] $same]
    }
    set launch $capture
    set capture [[lindex [scan_next [[$capture findITerm QN] getNet] $chain] 0] getInst]
  }
}

set skews [lsort -real -index 0 $links]
set count [llength $skews]
set same 0
set over {0 0 0}
foreach link $skews {
  lassign $link skew shared
  incr same $shared
  foreach limit {5 10 20} index {0 1 2} {
    if {$skew > $limit} {
      lset over $index [expr {[lindex $over $index] + 1}]
    }
  }
}
puts [format "Scan links %d, %d on one leaf net; capture later than launch by more than 5, 10, 20 ps: %d, %d, %d; worst %.1f ps, 99th percentile %.1f ps" \
  $count $same {*}$over [lindex $skews end 0] [lindex $skews [expr {int(0.99 * $count)}] 0]]
