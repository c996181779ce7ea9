# A bad input for check_layout: the placed block with evt_valid moved to the north edge
# usage: PLACED=x.odb OUT=y.odb openroad -exit -no_init tests/cases/moved_pin.tcl

read_db $::env(PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]
set pin [lindex [[$block findBTerm evt_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {$x - 12}] [expr {[$die yMax] - 240}] [expr {$x + 12}] [$die yMax]
write_db $::env(OUT)
