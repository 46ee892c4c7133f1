# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
