# The router's checker on a routing round's database, in a session of its
# own (see eco/b0.tcl): each box of ECO_CHECK_BOXES, with a margin of
# ECO_CHECK_MARGIN um, into ECO_CHECK_REPORT.N.rpt; then the antenna check
# into ECO_CHECK_REPORT.antennas.log.

read_db $::env(ECO_CHECK_DB)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set margin [expr {int($::env(ECO_CHECK_MARGIN) * $dbu)}]
set file [open $::env(ECO_CHECK_BOXES)]
set index 0
while {[gets $file line] >= 0} {
  lassign $line x1 y1 x2 y2
  drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    -output_file $::env(ECO_CHECK_REPORT).$index.rpt -marker_name eco_check_$index
  incr index
}
close $file
check_antennas -report_file $::env(ECO_CHECK_REPORT).antennas.log
