# DEF of a database, for the layout picture
# usage: WFQ_DB=x.odb WFQ_DEF=x.def openroad -exit -no_init flow/write_def.tcl
read_db $::env(WFQ_DB)
write_def $::env(WFQ_DEF)
