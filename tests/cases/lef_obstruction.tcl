# A bad input for check_lef: the abstract with an M7 obstruction on a reserved track
# usage: LEF=x.lef PLACED=y.odb OUT=z.lef openroad -exit -no_init tests/cases/lef_obstruction.tcl
read_db $::env(PLACED)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]
set x [lindex [[$block findTrackGrid $layer] getGridX] 300]
set half [expr {[$layer getWidth] / 2}]
set rect [format "     RECT  %.3f 60.000 %.3f 80.000 ;" [expr {double($x - $half) / $dbu}] [expr {double($x + $half) / $dbu}]]

set file [open $::env(LEF)]
set lines [split [read $file] "\n"]
close $file
set out {}
set in_obstruction 0
set planted 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER M7 ;} $line]} {
    lappend out $rect
    incr planted
  }
}
if {!$planted} {
  error "the abstract has no M7 obstructions to plant beside"
}
set file [open $::env(OUT) w]
puts -nonewline $file [join $out "\n"]
close $file
puts "planted$rect"
