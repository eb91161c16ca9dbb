# Parasitics of the routed database for the ECO stage
# Extraction reorders every wire in memory and drops the router's patch
# shapes, so it runs in a session of its own and the ECO reads its SPEF.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_input.spef
