# Scan chains, stitched by location

set chains 18
set longest 420

set block [ord::get_db_block]
set db [ord::get_db]

source $::env(WFQ_FLOW)/scan_procs.tcl
lassign [scan_synchronizer $block] first_stage second_stage

# The flops are cut into vertical strips of equal count, one chain a strip.
# A chain starts at its scan_in pin on the south edge, runs north through the
# west half of its strip and back south through the east half to its
# scan_out pin.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ne $second_stage} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [expr {[llength $flops] + 1}]
set per_chain [expr {int(ceil(double($total) / $chains))}]
# Chains over the limit are still stitched, so that placement goes on, and
# check_layout fails them.
if {$per_chain > $longest} {
  utl::warn FLW 954 "$total flops need $per_chain a chain, over the limit of $longest"
}

# Before the tree a flop's group is its clock net, which tells the clock
# gates apart. After the tree, scan_reorder.tcl regroups by leaf net.
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  lappend orders [scan_order $strip scan_clock_net $first_stage $second_stage]
}

# stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain 0
foreach order $orders {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }

  # The RTL ties scan_out low. That driver, and whatever fed only it, goes,
  # and a buffer beside the last flop takes over the pin.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set dead [list [[$scan_out getNet] getName]]
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $port_net
  while {[llength $dead]} {
    set dead_net [$block findNet [lindex $dead 0]]
    set dead [lrange $dead 1 end]
    if {$dead_net eq "NULL" || [llength [$dead_net getBTerms]]
        || 1 in [lmap iterm [$dead_net getITerms] {$iterm isInputSignal}]} {
      continue
    }
    foreach iterm [$dead_net getITerms] {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend dead [[$input getNet] getName]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $dead_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_${chain}_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  utl::info FLW 955 "Chain $chain: [llength $order] flops"
  incr chain
}
global_connect
