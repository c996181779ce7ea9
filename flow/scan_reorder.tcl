# Scan chains regrouped by clock leaf, once the tree is built

# Each chain keeps its flops, its ends and its scan pins. Only the order
# changes, so that consecutive flops share a leaf net wherever they can.
# Buffers that repair put between two flops of the old order go.
source $::env(WFQ_FLOW)/scan_procs.tcl
set block [ord::get_db_block]
lassign [scan_synchronizer $block] first_stage second_stage

set moved 0
set removed 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {

  # the chain as stitched
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set repeaters {}
  set head ""
  while 1 {
    lassign [scan_next $net $chain] iterm passed
    if {$head ne ""} {
      lappend repeaters {*}$passed
    }
    set inst [$iterm getInst]
    if {[$inst getName] eq "scan_out_${chain}_buffer"} {
      set tail $iterm
      break
    }
    if {$head eq ""} {
      set head [$iterm getNet]
    }
    if {$inst ne $second_stage} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
    set net [[$inst findITerm QN] getNet]
  }
  set old {}
  foreach flop $flops {
    lappend old [lindex $flop 0]
  }
  set order [scan_order $flops scan_clock_net $first_stage $second_stage]

  # restitched from the net at the first flop's SI
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail connect $net
  foreach a $old b [lsearch -all -inline -not -exact $order $second_stage] {
    if {$a ne $b} {
      incr moved
    }
  }

  # repeaters left without a load, from the flop side back
  set repeaters [lsort -unique $repeaters]
  set pass 1
  while {$pass} {
    set pass 0
    set kept {}
    foreach inst $repeaters {
      set out [[$inst findITerm Y] getNet]
      if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
        set pass 1
      } else {
        lappend kept $inst
      }
    }
    set repeaters $kept
  }
}
utl::info FLW 962 "Scan chains regrouped by leaf net: $chain chains, $moved places changed, $removed repeaters removed"
