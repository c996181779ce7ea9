# Die and core of C0, which are A0's

# A0's floorplan script also rebuilds the selection root around take_half0
# for its metal-only tie-break. C0 builds the tie-break in the RTL, where
# take_half0 no longer drives the winner muxes alone, so only the frozen
# outline and its utilization check are taken over here.
set ::env(DIE_AREA) "0 0 217.998 167.670"
set ::env(CORE_AREA) "2.160 2.160 215.838 165.510"
set core_area [expr {(215.838 - 2.160) * (165.510 - 2.160)}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $synth_area / $core_area}]
puts [format "Floorplan: synthesized area %.1f um2, core %.1f um2 (%.1f%%), die %s" \
  $synth_area $core_area $utilization $::env(DIE_AREA)]
# A0's outline with C0's cells: at most a point over the 47.9% of run 43,
# which signoff/pending lists as a miss of the 46% target, and a floor that
# catches a synthesis that lost logic
if {$utilization > 48.9 || $utilization < 40.0} {
  utl::error FLW 904 [format "Synthesized utilization %.1f%% is outside 40 to 48.9%% at the frozen outline" $utilization]
}
