# ============================================================================
# cts_pre.tcl : before the partition's clock tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/clock.tcl

# The SRAMs go on the register tree, not on a macro tree of their own
::ilm_clock::detach_macro_clocks

# The scan inputs' delay cells, put back where a repair took them, next to
# their chain's first register
source $::env(FLOW_SCRIPTS)/scan_delays.tcl
::scan_delays::restore $::env(ILM_SCAN_CHAINS)

# Clock gates strong enough for a stage tree
::ilm_clock::size_gates ICGx4_ASAP7_75t_L
detailed_placement
