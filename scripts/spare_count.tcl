# Spare cells that each B0 change takes, counted on the B0 database
# usage: SPARE_DB=x.odb SPARE_BUDGET=30 openroad -exit -no_init scripts/spare_count.tcl

source [file dirname [info script]]/spare_use.tcl

foreach name {SPARE_DB SPARE_BUDGET} {
  if {![info exists ::env($name)]} {
    puts "FAIL arguments: $name is not set"
    exit 1
  }
}
if {[catch {read_db $::env(SPARE_DB)} message]} {
  puts "FAIL database: $::env(SPARE_DB) could not be read ($message)"
  exit 1
}
set budget $::env(SPARE_BUDGET)

set counts [dict create]
set failures 0
foreach inst [spares [ord::get_db_block]] {
  if {![spare_is_used $inst]} {
    continue
  }
  set changes [spare_changes $inst]
  if {[llength $changes] != 1} {
    puts "FAIL [$inst getName]: used by [expr {[llength $changes] ? [join $changes { and }] : {no change}}]"
    incr failures
    continue
  }
  dict incr counts [lindex $changes 0]
}

if {![dict size $counts]} {
  puts "FAIL $::env(SPARE_DB): no spare cell is used"
  exit 1
}
foreach change [lsort [dict keys $counts]] {
  set count [dict get $counts $change]
  if {$count > $budget} {
    puts "FAIL $change: $count spare cells, over the budget of $budget"
    incr failures
  } else {
    puts "PASS $change: $count spare cells, budget $budget"
  }
}
if {$failures} {
  exit 1
}
