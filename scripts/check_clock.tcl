# Clock tree targets at SS: insertion delay, skew, SRAM clock arrival and
# leaf clock gates
# usage: WFQ_DB=x.odb WFQ_SPEF=SS.spef openroad -exit -no_init scripts/check_clock.tcl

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

# The targets are judged on the routed tree, so the sign-off SPEF of this
# database must be there and must be newer than it. A SPEF left from an
# earlier layout would give the old tree's figures.
set spef [expr {[info exists ::env(WFQ_SPEF)] ? $::env(WFQ_SPEF) : ""}]
if {$spef eq "" || ![file readable $spef]} {
  puts "FAIL parasitics: no SPEF at '$spef' (run the sign-off first)"
  exit 1
}
if {[file mtime $spef] < [file mtime $::env(WFQ_DB)]} {
  puts "FAIL parasitics: $spef is older than $::env(WFQ_DB)"
  exit 1
}

if {[catch {read_db $::env(WFQ_DB)} message]} {
  puts "FAIL database: $message"
  exit 1
}
set ::clock_tree_built 1
set ::env(PLATFORM_DIR) $platform
read_sdc $::env(WFQ_SDC)
source [file dirname [info script]]/../flow/setup.tcl
set_propagated_clock [all_clocks]

# targets of the specification (Clocks, scan and power)
set insertion_limit 550.0
set skew_limit 100.0
set sram_limit 60.0
set gate_fanout_limit 30

# C0 gates every register bank, so its gate count and fan-outs differ
set gate_count [expr {[info exists ::env(WFQ_CLOCK_GATES)] ? $::env(WFQ_CLOCK_GATES) : 128}]
if {[info exists ::env(WFQ_GATE_FANOUT)]} {
  set gate_fanout_limit $::env(WFQ_GATE_FANOUT)
}

source [file dirname [info script]]/check_procs.tcl

# Clock arrival at every register clock pin, split into flops and SRAMs.
# Returns the flops' earliest and latest {pin arrival}, their mean and
# count, the SRAM pin farthest from that mean with its offset, and the
# pins without an arrival.
proc arrivals {} {
  set flops {}
  set srams {}
  set missing {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0.0} {
      lappend missing "[get_full_name $pin] has no clock arrival ($arrival)"
      continue
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams [list [get_full_name $pin] $arrival]
    } else {
      lappend flops [list [get_full_name $pin] $arrival]
    }
  }
  if {![llength $flops]} {
    puts "FAIL arrival: no flop clock pin found"
    exit 1
  }
  set sorted [lsort -real -index 1 $flops]
  set sum 0.0
  foreach entry $flops {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $flops]}]
  set worst ""
  set worst_offset 0.0
  foreach entry $srams {
    set offset [expr {abs([lindex $entry 1] - $mean)}]
    if {$worst eq "" || $offset > $worst_offset} {
      set worst [lindex $entry 0]
      set worst_offset $offset
    }
  }
  dict create earliest [lindex $sorted 0] latest [lindex $sorted end] mean $mean \
    flops [llength $flops] srams [llength $srams] sram $worst sram_offset $worst_offset \
    missing $missing
}

# placement estimate, kept as a second figure
estimate_parasitics -placement
set estimate [arrivals]

# routed tree
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  result "parasitics" 0 "cannot read report_parasitic_annotation"
  exit 1
}
set bare {}
set unread {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[catch {sta::get_port_pin_error pin $name} pin]} {
    lappend unread $name
    continue
  }
  if {![sta::is_clock $pin]} {
    continue
  }
  if {[$pin is_top_level_port]} {
    lappend bare $name
    continue
  }
  # the tree's dummy loads (clkload*) drive no net
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {[llength $unread]} {
  result "parasitics" 0 "[llength $unread] unannotated drivers not found by name, first [lindex $unread 0]"
} else {
  result "parasitics" [expr {![llength $bare]}] \
    [expr {[llength $bare] ? "clock drivers not in the SPEF: [join [lrange $bare 0 4] {, }]" \
      : "$spef, every clock driver annotated ($unannotated other drivers not)"}]
}
set routed [arrivals]

dict with routed {
  foreach problem $missing {
    result "arrival" 0 $problem
  }
  set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  result "insertion" [expr {[lindex $latest 1] <= $insertion_limit}] \
    [format "flops %.1f to %.1f ps, mean %.1f ps over %d flops (limit %.0f)" \
      [lindex $earliest 1] [lindex $latest 1] $mean $flops $insertion_limit]
  result "skew" [expr {$skew <= $skew_limit}] \
    [format "%.1f ps from %s to %s (limit %.0f)" $skew [lindex $earliest 0] [lindex $latest 0] $skew_limit]
  result "SRAM clocks" [expr {$srams == 10 && $sram_offset <= $sram_limit}] \
    [format "%d SRAM clock pins, farthest from the mean flop arrival %s by %.1f ps (limit %.0f)" \
      $srams $sram $sram_offset $sram_limit]
}

# The estimate is printed for comparison with earlier runs and is not judged.
dict with estimate {
  puts [format "estimate insertion: flops %.1f to %.1f ps, mean %.1f ps (placement parasitics)" \
    [lindex $earliest 1] [lindex $latest 1] $mean]
  puts [format "estimate skew: %.1f ps from %s to %s (placement parasitics)" \
    [expr {[lindex $latest 1] - [lindex $earliest 1]}] [lindex $earliest 0] [lindex $latest 0]]
  puts [format "estimate SRAM clocks: %s by %.1f ps (placement parasitics)" $sram $sram_offset]
}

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
result "clock gates" [expr {$gates == $gate_count && ![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$gates gates ($gate_count expected), ICGx2 or larger, at most $gate_fanout_limit flops each"}]

if {$failures} {
  puts "check_clock: $failures items failed"
  exit 1
}
puts "check_clock: all items passed"
