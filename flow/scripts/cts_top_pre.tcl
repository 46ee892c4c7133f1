# ============================================================================
# cts_top_pre.tcl : H-tree of the top before its local trees
# ============================================================================

source $::env(FLOW_SCRIPTS)/clock.tcl
source $::env(FLOW_SCRIPTS)/htree.tcl

# The scan inputs' delay cells, put back where a repair took them, next to
# their chain's first register
source $::env(FLOW_SCRIPTS)/scan_delays.tcl
::scan_delays::restore $::env(ILM_SCAN_CHAINS)

# Clock gates whose registers lie near several local taps get a copy for
# each further tap
::htree::split_gates
detailed_placement

# H-tree from the clk port to the partition and local taps
set local_nets [::htree::build]

# Clock gates strong enough for a stage tree
::ilm_clock::size_gates $::htree::gate_cell
detailed_placement
::htree::fix

# The gates stay at the sites by which their taps were chosen
utl::info FLW 977 "[::htree::hold_gates FIRM] clock gates held at their placed sites"

# The stock clock_tree_synthesis call that follows builds only the local
# trees. Without -clk_nets it would buffer the H-tree again.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $local_nets " "]]
utl::info FLW 972 "Tree builder limited to [llength $local_nets] local clock nets"
