# ============================================================================
# cts_post.tcl : after the partition's clock tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/clock.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl

# Inner tree buffers over their loads where the level asks for it
# (ILM_CENTER_TREE_BUFFERS=1), then the SRAM clock pins on the nearest leaf
# of their register tree. The move was tried and measured on the slice
# (trial CT1, runs R19 and S17: port skew 9.6 ps); in the expansion
# partition it moved 73 of 85 buffers, the farthest by 72 um, and its
# sign-off failed port skew (51.0 ps) and clock-pin slew (64.2 ps at TT),
# which passed without it (runs S16 and S18).
# Registers far from their leaf buffer go to a nearer leaf of the same root
# where the level asks for it (ILM_CLOCK_REGROUP_UM, um)
if {[info exists ::env(ILM_CLOCK_REGROUP_UM)]} {
  ::ilm_clock::regroup_far_sinks $::env(ILM_CLOCK_REGROUP_UM)
}
if {[info exists ::env(ILM_CENTER_TREE_BUFFERS)] && $::env(ILM_CENTER_TREE_BUFFERS)} {
  ::ilm_clock::center_tree_buffers
  detailed_placement
}
::ilm_clock::attach_macro_clocks
# Tree cells off the macros' pin edges where the level asks for it
# (ILM_CLOCK_PIN_EDGE_UM, the band's width in um)
if {[info exists ::env(ILM_CLOCK_PIN_EDGE_UM)]} {
  ::ilm_clock::clear_pin_edges $::env(ILM_CLOCK_PIN_EDGE_UM)
}
detailed_placement

# Port budgets follow the built tree: the SDC is read again with the tree's
# mean arrival as the reference of every port delay
set ::clock_tree_built 1
read_sdc $::env(ILM_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gated and free branches to one mean arrival
::ilm_clock::balance_branches $::plan::balance_step
detailed_placement
estimate_parasitics -placement

# Every partition's registers sit at the common target latency from the
# partition clock pin (specification, section 11)
::ilm_clock::pad_to_target clk $::plan::partition_latency $::plan::latency_tolerance
if {[info exists ::env(ILM_CLOCK_PIN_EDGE_UM)]} {
  ::ilm_clock::clear_pin_edges $::env(ILM_CLOCK_PIN_EDGE_UM)
}
detailed_placement

# The SDC once more, against the padded tree, then timing repair
read_sdc $::env(ILM_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan hops by falling clock arrival inside short runs, so that hold
# repair leaves the SI pins alone
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
::scan_reorder::run $::env(ILM_SCAN_CHAINS)
estimate_parasitics -placement

# The kit's delay cells serve hold repair, and the fakeram inputs and the
# crossings need many of them (specification, section 13)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
utl::info FLW 930 [format "Mean register clock latency after repair: %.1f ps" [::ilm_clock::mean_latency]]
