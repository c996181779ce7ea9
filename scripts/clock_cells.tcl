# Clock network cells of a database, from the clock port through buffers,
# inverters and clock gates
# usage: WFQ_DB=x.odb WFQ_OUT=cells.tsv openroad -exit -no_init scripts/clock_cells.tcl

if {[catch {read_db $::env(WFQ_DB)} message]} {
  puts "FAIL database: $message"
  exit 1
}
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL clock: no net on the clk port"
  exit 1
}

set out [open $::env(WFQ_OUT).tmp w]
puts $out "instance\tclass"
set queue [list [$port getNet]]
set seen {}
set counts {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set outputs {}
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
        lappend outputs [$other getNet]
      }
    }
    if {[string match ICG* $master]} {
      set class "clock gate"
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set class [expr {[llength $outputs] ? "clock buffer" : "clock dummy load"}]
    } else {
      continue
    }
    dict set seen $name 1
    dict incr counts $class
    puts $out "$name\t$class"
    lappend queue {*}$outputs
  }
}
close $out
file rename -force $::env(WFQ_OUT).tmp $::env(WFQ_OUT)
dict for {class count} $counts {
  puts "$class: $count"
}
