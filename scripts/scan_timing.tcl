# Clock arrivals and timed scan paths of a routed block, one mode and corner

source [file dirname [info script]]/../flow/views/corner.tcl
set ::clock_tree_built 1
puts "SDC read: begin $::env(WFQ_SDC)"
read_sdc $::env(WFQ_SDC)
puts "SDC read: end"
set mode $::env(WFQ_MODE)

proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# one clock gate's disabled arcs
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {![llength $gates]} {
  error "the block has no clock gate"
}
set gate [get_full_name [lindex $gates 0]]
set disabled 0
close [file tempfile edges]
report_disabled_edges > $edges
set channel [open $edges]
set lines [split [read $channel] "\n"]
close $channel
file delete $edges
foreach line $lines {
  if {[string first "$gate " $line] == 0} {
    puts "disabled: $line"
    if {[regexp { CLK GCLK constant} $line]} {
      incr disabled
    }
  }
}
puts "gate $gate: $disabled unconditional clock arcs disabled"

# registers with a clock arrival
set clocked 0
set unclocked {}
foreach flop [get_cells -filter "ref_name =~ SDFH*" *] {
  set pin [get_pins -of_objects $flop -filter "lib_pin_name == CLK"]
  if {[timed [get_property $pin arrival_max_rise]]} {
    incr clocked
  } else {
    lappend unclocked [get_full_name $flop]
  }
}
puts "registers: $clocked with a clock arrival, [llength $unclocked] without"
foreach name [lrange $unclocked 0 4] {
  puts "  unclocked $name"
}

# chain links: every scan input timed for setup and hold
set links 0
set untimed {}
foreach flop [get_cells -filter "ref_name =~ SDFH*" *] {
  set pin [get_pins -of_objects $flop -filter "lib_pin_name == SI"]
  if {[timed [get_property $pin slack_max]] && [timed [get_property $pin slack_min]]} {
    incr links
  } else {
    lappend untimed [get_full_name $pin]
  }
}
puts "chain links: $links timed for setup and hold, [llength $untimed] not"
foreach name [lrange $untimed 0 4] {
  puts "  untimed $name"
}

# scan ports, with scan_en left out in func, where it is held at 0. A port
# held by case analysis has a finite vertex slack with no path behind it, so
# the paths themselves are counted.
set ports 0
set open {}
set scan_ports [expr {$mode eq "func" ? {scan_in[*] scan_out[*]} : {scan_en scan_in[*] scan_out[*]}}]
foreach port [get_ports $scan_ports] {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set setup [find_timing_paths $direction $port -path_delay max]
  set hold [find_timing_paths $direction $port -path_delay min]
  if {[llength $setup] && [llength $hold]} {
    incr ports
  } else {
    lappend open [get_full_name $port]
  }
}
puts "scan ports: $ports with a timed path, [llength $open] without"
foreach name [lrange $open 0 4] {
  puts "  untimed $name"
}

# worst paths
foreach {side label} {max setup min hold} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    puts "worst $label: no path"
    continue
  }
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "worst %s: %.1f ps from %s to %s" $label $slack $from $to]
}

set status [expr {[llength $unclocked] || [llength $untimed] || [llength $open] || $disabled}]
puts [format "%s scan timing %s %s: %d registers without a clock, %d chain links and %d scan ports untimed, %d gate clock arcs disabled" \
  [expr {$status ? "FAIL" : "PASS"}] $mode $::env(WFQ_CORNER) [llength $unclocked] [llength $untimed] [llength $open] $disabled]
