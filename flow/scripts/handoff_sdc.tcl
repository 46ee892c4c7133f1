# ============================================================================
# handoff_sdc.tcl : one mode's constraints of a routed level, resolved
# ============================================================================

# The project's SDC sources shared files and computes the port budgets from
# the built tree's mean clock arrival. The hand-off takes each mode as
# OpenSTA reads it on the routed netlist, written out with every budget and
# reference pin resolved, so that a reader needs no file of this project.
set mode_name $::env(ILM_MODE)
set design $::env(DESIGN_NAME)
set output $::env(ILM_HANDOFF_SDC)

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(ILM_SDC_DIR)/$design.$mode_name.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $output
utl::info FLW 945 "Constraints of $design in mode $mode_name written to $output"
