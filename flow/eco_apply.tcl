# Threshold swaps of flow/eco.tcl made on the routed block as it was written

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set count 0
proc eco_swap {name master} {
  global block db count
  set inst [$block findInst $name]
  set target [$db findMaster $master]
  if {$inst eq "NULL" || $target eq "NULL"} {
    utl::error FLW 988 "cannot swap $name to $master"
  }
  $inst swapMaster $target
  incr count
}
source $::env(RESULTS_DIR)/5_4_eco_swaps.tcl
utl::info FLW 989 "$count threshold swaps made on the routed block"

orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
