# ============================================================================
# partition.sdc : port budgets of a hardened partition
# ============================================================================

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set crossing_inputs  [get_ports $input_names]
set crossing_outputs [get_ports $output_names]

# Abstract views are written without a driver, which write_timing_model would
# otherwise fold into every arc.
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 $crossing_outputs

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

source constraints/budgets.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $crossing_max $crossing_inputs
set_input_delay  {*}$outside -min $crossing_min $crossing_inputs
set_output_delay {*}$outside -max $crossing_max $crossing_outputs
set_output_delay {*}$outside -min 0             $crossing_outputs

# scan_en changes only between cycles of the 10 ns test clock, so in the flow
# it carries no outside budget and its tree needs only fit one period. In the
# shift and capture modes it is free (clock.sdc) and carries the budget of
# the other crossing inputs at the test clock.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0             [get_ports scan_en]
  set_input_delay {*}$outside -min $crossing_min [get_ports scan_en]
} elseif {$mode in {shift capture}} {
  set_input_delay {*}$outside -max $crossing_max [get_ports scan_en]
  set_input_delay {*}$outside -min $crossing_min [get_ports scan_en]
}
