# Hold slack of every endpoint at FF as the flow sees it: flow constraints
# with scan_en free, propagated clocks, global-route parasitics if the
# database holds a global route, else placement's

source [file dirname [info script]]/ff_corner.tcl
read_db $::env(WFQ_DB)

set ::clock_tree_built 1
read_sdc $::env(WFQ_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/../flow/setup.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set out [open $::env(WFQ_OUT) w]
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $out "[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
}
close $out
