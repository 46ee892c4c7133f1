# ============================================================================
# cts_top_post.tcl : local tree latency, H-tree protection and repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/htree.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl

set csv  $::env(REPORTS_DIR)/htree_taps.csv
set text $::env(REPORTS_DIR)/htree_taps.rpt

# The tree is built: the clock gates may move again in legalization
::htree::hold_gates PLACED

# The local trees' buffers onto the cells of their nets
::htree::settle_local_buffers
detailed_placement

# Port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(ILM_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Taps to one arrival, then every local tree at the partitions' common
# target latency from its tap (specification, section 11)
::htree::balance_taps
::htree::fix
::htree::pad_local_trees $::plan::partition_latency $::plan::latency_tolerance
detailed_placement

# H-tree on M6 and M7, out of reach of timing repair
::htree::assign_layers
::htree::protect

# The SDC once more, against the padded trees, then timing repair
read_sdc $::env(ILM_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
::htree::write_reports $csv $text $::plan::partition_latency
if {$::env(CTS_SNAPSHOTS)} {
  save_progress 4_1_htree
}
# Scan hops by falling clock arrival inside short runs, as in the partitions
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
::scan_reorder::run $::env(ILM_SCAN_CHAINS)
estimate_parasitics -placement

unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose

estimate_parasitics -placement
::htree::write_reports $csv $text $::plan::partition_latency [::htree::timing_summary]
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
