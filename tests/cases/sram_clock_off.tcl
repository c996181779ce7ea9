# A bad input for check_clock: the block with one SRAM clock pin taken off its net
# usage: WFQ_DB=x.odb OUT=y.odb openroad -exit -no_init tests/cases/sram_clock_off.tcl
read_db $::env(WFQ_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [string match {*tag_bank*3*} [$inst getName]]} {
    [$inst findITerm clk] disconnect
    puts "[$inst getName] clock pin taken off"
    break
  }
}
write_db $::env(OUT)
