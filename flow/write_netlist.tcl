# Verilog netlist of a database, for the gate-level simulations
# usage: WFQ_DB=x.odb WFQ_NETLIST=x.v openroad -exit -no_init flow/write_netlist.tcl
read_db $::env(WFQ_DB)
write_verilog $::env(WFQ_NETLIST)
