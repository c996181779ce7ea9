# Clock tree targets at SS: insertion delay, skew, SRAM clock arrival and
# leaf clock gates
# usage: WFQ_DB=x.odb openroad -exit -no_init scripts/check_clock.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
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

if {[catch {read_db $::env(WFQ_DB)} message]} {
  puts "FAIL database: $message"
  exit 1
}
set ::clock_tree_built 1
set ::env(PLATFORM_DIR) $platform
read_sdc $::env(WFQ_SDC)
source [file dirname [info script]]/../flow/setup.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# targets of the specification (Clocks, scan and power)
set insertion_limit 550.0
set skew_limit 100.0
set sram_limit 60.0
set gate_fanout_limit 30

set failures 0
proc result {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# clock arrival at every register clock pin
set flops {}
set srams {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival <= 0.0} {
    result "arrival" 0 "[get_full_name $pin] has no clock arrival ($arrival)"
    continue
  }
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend srams [list [get_full_name $pin] $arrival]
  } else {
    lappend flops [list [get_full_name $pin] $arrival]
  }
}
if {![llength $flops]} {
  result "arrival" 0 "no flop clock pin found"
  exit 1
}
set sorted [lsort -real -index 1 $flops]
set earliest [lindex $sorted 0]
set latest [lindex $sorted end]
set sum 0.0
foreach entry $flops {
  set sum [expr {$sum + [lindex $entry 1]}]
}
set mean [expr {$sum / [llength $flops]}]

result "insertion" [expr {[lindex $latest 1] <= $insertion_limit}] \
  [format "flops %.1f to %.1f ps, mean %.1f ps over %d flops (limit %.0f)" \
    [lindex $earliest 1] [lindex $latest 1] $mean [llength $flops] $insertion_limit]
result "skew" [expr {[lindex $latest 1] - [lindex $earliest 1] <= $skew_limit}] \
  [format "%.1f ps from %s to %s (limit %.0f)" [expr {[lindex $latest 1] - [lindex $earliest 1]}] \
    [lindex $earliest 0] [lindex $latest 0] $skew_limit]

set worst ""
set worst_offset 0.0
foreach entry $srams {
  set offset [expr {abs([lindex $entry 1] - $mean)}]
  if {$worst eq "" || $offset > $worst_offset} {
    set worst [lindex $entry 0]
    set worst_offset $offset
  }
}
result "SRAM clocks" [expr {[llength $srams] == 10 && $worst_offset <= $sram_limit}] \
  [format "%d SRAM clock pins, farthest from the mean flop arrival %s by %.1f ps (limit %.0f)" \
    [llength $srams] $worst $worst_offset $sram_limit]

# leaf clock gates: an ICGx2 or larger, each driving at most 30 flops
# through the buffers that the tree put behind it
proc flops_behind {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $name]} {
      foreach out [$inst getITerms] {
        if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
          incr count [flops_behind [$out getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} $name]} {
      incr count
    }
  }
  return $count
}
set problems {}
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} {
    continue
  }
  incr gates
  if {[regexp {^ICGx1} $master]} {
    lappend problems "[$inst getName] is $master"
  }
  set count [flops_behind [[$inst findITerm GCLK] getNet]]
  if {$count > $gate_fanout_limit} {
    lappend problems "[$inst getName] clocks $count flops"
  }
}
result "clock gates" [expr {$gates == 128 && ![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$gates gates, ICGx2 or larger, at most $gate_fanout_limit flops each"}]

if {$failures} {
  puts "check_clock: $failures items failed"
  exit 1
}
puts "check_clock: all items passed"
