# M7 track reservation

# Every third M7 track is left to the top level for the descriptor bus. A
# routing obstruction one wire wide along each such track, over the full die
# height, keeps our wires and via landings off it. The power grid's M7
# stripes sit on the other tracks (pdn.tcl).
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]

set count 0
foreach x [m7_reserved_tracks] {
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr count
}
utl::info FLW 931 "Reserved $count M7 tracks"
