# A bad input for check_clock: the block with one SRAM clock pin taken off its net
# usage: WFQ_DB=x.odb OUT=y.odb openroad -exit -no_init tests/cases/sram_clock_off.tcl
read_db $::env(WFQ_DB)
[[[ord::get_db_block] findInst {g_tag_bank[3].u_tag_bank.u_macro}] findITerm clk] disconnect
write_db $::env(OUT)
