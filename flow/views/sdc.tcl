# Standalone constraints of one mode at one corner, with the port budgets
# written as plain numbers

source [file dirname [info script]]/corner.tcl

# committed constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(WFQ_SDC)

# The budgets count from a register clock pin near the mean arrival, which
# the committed constraints name as a reference pin. The timer takes that
# pin's late arrival for -max and its early arrival for -min, so the plain
# numbers are the budgets moved by those arrivals.
set clock [lindex [all_clocks] 0]
set clock_name [get_name $clock]
set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
set at [lsearch $outside -reference_pin]
if {$at < 0} {
  error "the constraints give no reference pin, so the clock is not propagated"
}
set reference [lindex $outside [expr {$at + 1}]]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]

proc budget {direction side value} {
  global late early
  set arrival [expr {$side eq "max" ? $late : $early}]
  set moved [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  return [format %.2f $moved]
}

# The committed file, line by line, with the helper, the reference pin and
# the tree switch taken out.
set source_file [open $::env(WFQ_SDC)]
set lines [split [read $source_file] "\n"]
close $source_file

set out {}
lappend out "# wfq_slice $::env(WFQ_MODE) mode at $corner, standalone, for the routed block (units ps and fF)"
lappend out "# Written by flow/views/sdc.tcl from $::env(WFQ_SDC), revision $::env(WFQ_REVISION)."
lappend out "# Delays are the budgets moved by the register clock arrival below."
if {[string match "#*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
set in_switch 0
foreach line $lines {
  if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
    set in_switch 1
    continue
  }
  if {$in_switch} {
    if {$line eq "\}"} {
      set in_switch 0
    } else {
      lappend out [string trimleft $line]
    }
    continue
  }
  if {[regexp {^source /opt/signoff/sdc.tcl$} $line]} {
    continue
  }
  if {[regexp {^set outside \[at_mean_arrival } $line]} {
    lappend out "# At $corner the register nearest the mean, [get_full_name $reference],"
    lappend out [format "# sees the clock at %.2f ps early and %.2f ps late." $early $late]
    continue
  }
  if {[regexp {^set_driving_cell (.*) \[all_inputs\]$} $line -> options]} {
    lappend out "set_driving_cell $options \[all_inputs -no_clocks\]"
    lappend out "set_driving_cell $options \[get_ports $clock_port\]"
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$outside (.*)$} $line -> command rest]} {
    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
    if {[regexp {^-(max|min) (-?[0-9.]+) (.*)$} $rest -> side value ports]} {
      lappend out "$command -clock $clock_name -$side [budget $direction $side $value] $ports"
    } elseif {[regexp {^(-?[0-9.]+) (.*)$} $rest -> value ports]} {
      lappend out "$command -clock $clock_name -max [budget $direction max $value] $ports"
      lappend out "$command -clock $clock_name -min [budget $direction min $value] $ports"
    } else {
      error "no budget could be read in: $line"
    }
    continue
  }
  lappend out $line
}

# Nothing may be left that needs a file or a variable from outside.
foreach line $out {
  if {[regexp {^\s*source\s|\$outside|at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
    error "the standalone constraints still depend on the flow: $line"
  }
}
set target [open $::env(WFQ_OUT) w]
puts -nonewline $target [join $out "\n"]
close $target
