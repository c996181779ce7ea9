# A bad input for check_layout: a signal wire laid along a reserved M7 track
# usage: PLACED=x.odb OUT=y.odb openroad -exit -no_init tests/cases/m7_wire.tcl
read_db $::env(PLACED)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set x [lindex [[$block findTrackGrid $layer] getGridX] 300]
set net [odb::dbNet_create $block planted_m7_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x 60000
$encoder addPoint $x 80000
$encoder end
write_db $::env(OUT)
