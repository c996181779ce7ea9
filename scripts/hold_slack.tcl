# Hold slack of every endpoint at FF as the flow sees it: flow constraints
# with scan_en free, propagated clocks, global-route parasitics if the
# database holds a global route, else placement's

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach group {AO INVBUF OA SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib.gz]] 0]
  }
}
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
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
