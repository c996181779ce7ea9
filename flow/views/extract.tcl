# Parasitics of the routed block

read_db $::env(WFQ_DB)

# The flow stores the kit's via resistances in the database. Without them
# the vias would be extracted as shorts.
if {[[[ord::get_db_tech] findLayer V1] getResistance] <= 0} {
  error "the database has no via resistances"
}

# The kit has one set of extraction rules, used for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(WFQ_SPEF)
