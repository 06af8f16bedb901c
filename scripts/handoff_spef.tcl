# Extraction of the final database as the flow's final stage runs it, with the
# capacitances scaled for a corner

read_db $::env(DATABASE)
source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set factor $::env(CAPACITANCE_FACTOR)
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $::env(OUTPUT)
