# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO
# ============================================================================

# The first round reads the router's database, the second the first round's
# result (ILM_ECO_ROUND, see eco_route.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
set round [expr {[info exists ::env(ILM_ECO_ROUND)] ? $::env(ILM_ECO_ROUND) : 1}]
set input [dict get {1 5_2_route_pre_eco 2 5_2_route_eco_round1} $round]
load_design $input.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[dict get {1 5_2_route_eco 2 5_2_route_eco_round1} $round].spef
