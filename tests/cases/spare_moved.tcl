# A bad input for spare_list: the B0 block with one spare gate of the root
# group moved by a site
# usage: IN=x.odb OUT=y.odb openroad -exit -no_init tests/cases/spare_moved.tcl
read_db $::env(IN)
set inst [[ord::get_db_block] findInst spare_root_buf_36]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 54}] $y
write_db $::env(OUT)
