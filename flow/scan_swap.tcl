# Scan flops in place of the synthesized ones

# Synthesis maps every register to DFFHQNx* (DFFHQx4 is barred), whose scan
# twin SDFHx1 has the same D, CLK and QN. The flop keeps its name, Vt and
# nets. SE goes to scan_en now, and SI stays open until the chains are
# stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left > 0} {
  utl::error FLW 901 "$left flops without a scan twin are left after the swap"
}
utl::info FLW 902 "Swapped $swapped flops for SDFHx1"
