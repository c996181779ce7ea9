# Scan chains in location order until the tree is built

# A0's stitch visits a strip's flops group by group, a group being a clock
# net, so that consecutive flops share a clock branch. In C0 almost every
# flop is behind one of 251 gates, and a chain that goes gate by gate jumps
# between groups: 116 links ran over 50 um (11 in A0), and the worst placed
# path started at a leaf flop whose output also drove a scan input 98 um
# away (21.1 fF). Before the tree the groups mean nothing for hold, so each
# chain here keeps its flops and ends and runs through its strip by place
# alone. The tree stage regroups the chains by leaf net (scan_reorder.tcl).
source $::env(WFQ_FLOW)/scan_procs.tcl
set block [ord::get_db_block]
lassign [scan_synchronizer $block] first_stage second_stage

proc scan_one_group {inst} {
  return ""
}

set links 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {

  # the chain as stitched
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $head
  set flops {}
  while 1 {
    set inst [[lindex [scan_next $net $chain] 0] getInst]
    if {[$inst getName] eq "scan_out_${chain}_buffer"} {
      set tail [$inst findITerm A]
      break
    }
    if {$inst ne $second_stage} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
    set net [[$inst findITerm QN] getNet]
  }

  # restitched in place order
  set net $head
  foreach inst [scan_order $flops scan_one_group $first_stage $second_stage] {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    incr links
  }
  $tail connect $net
}
utl::info FLW 978 "Scan chains in location order: $chain chains, $links flops"
