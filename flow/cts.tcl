# Clock tree settings

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# to M6, and M4 and M5 have 19 to 20 ohm/um, so the tree builder sizes for
# that.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the flops. Their clock pins are taken off the clock net here
# and hung on the register tree after it is built (cts_repair.tcl).
set ::wfq_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::wfq_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 971 "[llength $::wfq_sram_clocks] SRAM clock pins taken off the clock net for the tree"
