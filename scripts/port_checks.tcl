# Port checks of a revision's hand-off views, one step a session
# usage: WFQ_STEP=slacks WFQ_DB=x.odb WFQ_SPEF=x.spef WFQ_CORNER=SS WFQ_SDC=x.sdc WFQ_OUT=x.slack
#          openroad -exit -no_init -threads 1 scripts/port_checks.tcl
#        WFQ_STEP=paths WFQ_NETLIST=wfq_slice.v WFQ_SDC=wfq_slice_func_SS.sdc WFQ_OUT=x.txt
#          openroad -exit -no_init -threads 1 scripts/port_checks.tcl

set step $::env(WFQ_STEP)
set files [list $::env(WFQ_SDC)]
if {$step eq "slacks"} {
  lappend files $::env(WFQ_DB) $::env(WFQ_SPEF)
} else {
  lappend files $::env(WFQ_NETLIST)
}
foreach file $files {
  if {![file readable $file] || [file size $file] == 0} {
    puts "FAIL $step: $file is missing or empty"
    exit 1
  }
}

# worst slack of each port
if {$step eq "slacks"} {
  source [file dirname [info script]]/../flow/views/corner.tcl

  # scripts/check_sdc_log.sh reads the messages between these two lines.
  # The committed constraints time the built tree only with this switch set.
  set ::clock_tree_built 1
  puts "SDC read: begin $::env(WFQ_SDC)"
  read_sdc $::env(WFQ_SDC)
  puts "SDC read: end"

  # The slack of a port's own vertex is not used: on a port held by case
  # analysis (scan_en) OpenSTA gives it a finite slack with no path behind
  # it. The worst path from an input or to an output is taken instead.
  set lines [list "# worst slack (ps) of each port, $::env(WFQ_DB) at $corner with $::env(WFQ_SDC)" "port setup hold"]
  foreach direction {from to} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach port $ports {
      set line [get_full_name $port]
      foreach side {max min} {
        set path [lindex [find_timing_paths -$direction $port -path_delay $side] 0]
        append line " " [expr {$path eq "" ? "none" : [format %.4f [get_property $path slack]]}]
      }
      lappend lines $line
    }
  }
  set target [open $::env(WFQ_OUT) w]
  puts $target [join $lines "\n"]
  close $target
  puts "[expr {[llength $lines] - 2}] ports written to $::env(WFQ_OUT)"
  exit 0
}

# paths between the ports and the SRAMs, from the netlist of the views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a
             fakeram_256x64 fakeram_256x128} {
  read_lef $platform/lef/$lef.lef
}

# The Liberty is corner.tcl's at SS, which reads a database after it. The
# check needs no parasitics, since a path exists or not whatever its delay.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_verilog $::env(WFQ_NETLIST)
link_design wfq_slice
puts "SDC read: begin $::env(WFQ_SDC)"
read_sdc $::env(WFQ_SDC)
puts "SDC read: end"

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*" *]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && is_register_clock == 0"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set results {}
set counts [list [llength $inputs] [llength $outputs] [llength $srams] [llength $sram_inputs] [llength $sram_outputs]]
if {[lsearch $counts 0] >= 0} {
  lappend results "FAIL paths: the netlist gives [join $counts {, }] inputs, outputs, SRAMs, SRAM inputs and SRAM outputs"
}

# An empty answer means no path only when each side of the query is seen to
# carry paths on its own. Unconstrained paths are asked for too, so that an
# exception or a missing check cannot hide a path.
proc paths {args} {
  set found [find_timing_paths {*}$args -path_delay max -unconstrained -group_path_count 100 -endpoint_path_count 1]
  return [lmap path $found {list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]}]
}

if {![llength $results]} {
  set controls [list "from the inputs" [list -from $inputs] "to the SRAM inputs" [list -to $sram_inputs] \
                  "through the SRAM outputs" [list -through $sram_outputs] "to the outputs" [list -to $outputs]]
  foreach {label query} $controls {
    if {![llength [paths {*}$query]]} {
      lappend results "FAIL paths: no path at all $label, so an empty answer to the checks would mean nothing"
    }
  }
}

if {![llength $results]} {
  set checks [list "input to SRAM" [list -from $inputs -to $sram_inputs] \
                "SRAM to output" [list -through $sram_outputs -to $outputs]]
  foreach {label query} $checks {
    set found [paths {*}$query]
    if {[llength $found]} {
      lassign [lindex $found 0] start end
      set reached [expr {[llength $found] >= 100 ? "100 or more endpoints" : [llength $found] == 1 ? "1 endpoint" : "[llength $found] endpoints"}]
      lappend results "FAIL paths $label: $reached reached, the first from $start to $end"
    } else {
      lappend results "PASS paths $label: no path, constrained or not, in func at SS"
    }
  }
}

set target [open $::env(WFQ_OUT) w]
puts $target "# $::env(WFQ_NETLIST) with $::env(WFQ_SDC): [llength $inputs] inputs, [llength $outputs] outputs,\
  [llength $srams] SRAMs with [llength $sram_inputs] input and [llength $sram_outputs] output pins"
puts $target [join $results "\n"]
close $target
puts [join $results "\n"]
