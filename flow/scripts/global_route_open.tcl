# ============================================================================
# global_route_open.tcl : global route that keeps its overflow
# ============================================================================

# The stock step's incremental passes refuse a route with overflow
# (GRT-0116, GRT-0232) even where the first pass allowed it. This step
# routes once, keeps what overflows and writes the stock step's results,
# so that detailed routing can run and the misses are measured.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
