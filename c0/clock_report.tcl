# Clock tree figures of a database at one corner, from its global route or
# its placement
# usage: WFQ_DB=x.odb WFQ_CORNER=SS|TT|FF openroad -exit -no_init c0/clock_report.tcl

set corner $::env(WFQ_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
suppress_message STA 1212

foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(WFQ_DB)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(WFQ_SDC)] ? $::env(WFQ_SDC) : "constraints/wfq_slice_func.sdc"}]
source flow/setup.tcl

# Without a global route, the tree's wires are estimated with M5's
# resistance, as the tree builder sizes them (the tree is routed on M4 to
# M6), not the platform's 51 ohm/um.
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route parasitics"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics, clock wires as M5"
}

set slew_limit 60.0
set sram_limit 60.0
set block [ord::get_db_block]
puts "Database $::env(WFQ_DB), corner $corner, $parasitics"

# Clock network from the clock port: buffers, dummy loads, gates and sinks
set buffers [dict create]
set loads [dict create]
set gates [dict create]
set gate_flops {}
set others {}
set flops 0
set srams 0
set queue [list [list [[$block findBTerm clk] getNet] ""]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        dict incr loads $master
      } else {
        dict incr buffers $master
        lappend queue [list [$output getNet] $gate]
      }
    } elseif {[string match ICG* $master]} {
      dict incr gates $master
      dict set gate_flops [$inst getName] 0
      lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName]]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr flops
      if {$gate ne ""} {
        dict incr gate_flops $gate
      }
    } elseif {[[$inst getMaster] isBlock]} {
      incr srams
    } else {
      lappend others "[$inst getName] ($master)"
    }
  }
}
proc by_master {counts} {
  set total 0
  set text {}
  foreach master [lsort [dict keys $counts]] {
    incr total [dict get $counts $master]
    lappend text "[regsub {_ASAP7_75t_} $master _] [dict get $counts $master]"
  }
  return "$total ([join $text {, }])"
}
puts "Clock buffers: [by_master $buffers]"
puts "Dummy loads: [by_master $loads]"
puts "Clock gates: [by_master $gates]"
set counts [lsort -integer [dict values $gate_flops]]
if {[llength $counts]} {
  puts "Flops behind a gate: [lindex $counts 0] to [lindex $counts end], [dict size $gate_flops] gates"
}
puts "Sinks: $flops flops, $srams SRAM clock pins"
if {[llength $others]} {
  puts "Other cells on the clock: [llength $others], first [lindex $others 0]"
}

# Arrivals at the flop clock pins, and the SRAMs against their mean
set flop_arrivals {}
set sram_arrivals {}
set gate_arrivals {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
  lappend gate_arrivals [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![string is double -strict $arrival]} {
    puts "No clock arrival at [get_full_name $pin]"
    continue
  }
  if {[string match fakeram* $master]} {
    lappend sram_arrivals [list [get_full_name $pin] $arrival]
  } else {
    lappend flop_arrivals [list [get_full_name $pin] $arrival]
  }
}
set flop_arrivals [lsort -real -index 1 $flop_arrivals]
set sum 0.0
foreach entry $flop_arrivals {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $flop_arrivals]}]
lassign [lindex $flop_arrivals 0] early_pin early
lassign [lindex $flop_arrivals end] late_pin late
puts [format "Insertion at the flops: earliest %.1f ps (%s), latest %.1f ps (%s), mean %.1f ps over %d" \
  $early $early_pin $late $late_pin $mean [llength $flop_arrivals]]
puts [format "Skew at the flops: %.1f ps" [expr {$late - $early}]]
if {[llength $gate_arrivals]} {
  set gate_arrivals [lsort -real -index 1 $gate_arrivals]
  puts [format "Clock gates: earliest %.1f ps, latest %.1f ps" \
    [lindex $gate_arrivals 0 1] [lindex $gate_arrivals end 1]]
}
set worst 0.0
foreach entry [lsort -dictionary -index 0 $sram_arrivals] {
  lassign $entry pin arrival
  set offset [expr {$arrival - $mean}]
  puts [format "SRAM %s: %.1f ps, %+.1f ps from the mean flop arrival" $pin $arrival $offset]
  set worst [expr {max($worst, abs($offset))}]
}
puts [format "SRAM offset: worst %.1f ps over %d pins (limit %.0f)" $worst [llength $sram_arrivals] $sram_limit]

# Slew at every clock pin of a flop, gate or SRAM; the limit holds at TT
set slews {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  lappend slews [list [get_full_name $pin] $slew]
}
set slews [lsort -real -decreasing -index 1 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 1] > $slew_limit} {
    incr over
  }
}
puts [format "Clock pin slew: worst %.1f ps at %s, %d of %d pins over %.0f ps" \
  [lindex $slews 0 1] [lindex $slews 0 0] $over [llength $slews] $slew_limit]
foreach entry [lrange $slews 0 4] {
  lassign $entry pin slew
  set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
  puts [format "  %.1f ps %s from %s (%s)" $slew $pin [get_full_name $driver] \
    [get_property [get_cells -of_objects $driver] ref_name]]
}

# A relative figure for comparing trees: OpenSTA's default activity toggles
# every clock pin each cycle with every gate open, so it is not the power
# estimate of the clock tree stage.
if {$corner eq "TT"} {
  sta::redirect_string_begin
  report_power -digits 3
  set power [sta::redirect_string_end]
  foreach line [split $power "\n"] {
    if {[regexp {^(Clock|Sequential|Total) } $line]} {
      puts "Power, default activity (W): $line"
    }
  }
}
