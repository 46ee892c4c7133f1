# ============================================================================
# pilica_ilm.sdc : top-level constraints shared by every mode
# ============================================================================

source constraints/clock.sdc

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Timing views are written without a driver, which write_timing_model would
# otherwise fold into every arc
if {![info exists ::abstract_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# The kit's slew limit for every pin, the partitions' pins too: their timing
# views carry no limit, so a top net into a partition was free to reach any
# slew there. In RT10's global route a BUFx12f at scan_in[16] drove 280 um
# to u_slice2/scan_in[2] alone, 510 ps at the pin, which the partition's
# view does not see in its own delays.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set header_inputs     [get_ports {hdr*_valid hdr*_stack[*] hdr*_depth[*] hdr*_handle[*]}]
set header_ready      [get_ports hdr*_ready]
set result_outputs    [get_ports res*]
set descriptor_input  [get_ports desc_in_*]
set descriptor_output [get_ports desc_out_*]
set scan_inputs       [get_ports scan_in[*]]
set scan_outputs      [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Parser and modifier budgets
# ----------------------------------------------------------------------------

if {$mode in {shift capture}} {
  set_input_delay  {*}$outside -max 4000 [concat $header_inputs $descriptor_input $scan_inputs [get_ports scan_en]]
  set_input_delay  {*}$outside -min 0    [concat $header_inputs $descriptor_input $scan_inputs [get_ports scan_en]]
  set_output_delay {*}$outside -max 4000 [concat $header_ready $result_outputs $descriptor_output $scan_outputs]
  set_output_delay {*}$outside -min 0    [concat $header_ready $result_outputs $descriptor_output $scan_outputs]
} else {
  set_input_delay  {*}$outside -max 400 [concat $header_inputs $scan_inputs]
  set_input_delay  {*}$outside -min 0   [concat $header_inputs $scan_inputs]
  set_input_delay  {*}$outside -max 480 $descriptor_input
  set_input_delay  {*}$outside -min 0   $descriptor_input
  set_output_delay {*}$outside -max 400 $header_ready
  set_output_delay {*}$outside -min 0   $header_ready
  set_output_delay {*}$outside -max 480 $descriptor_output
  set_output_delay {*}$outside -min 0   $descriptor_output
  set_output_delay {*}$outside -max 450 [concat $result_outputs $scan_outputs]
  set_output_delay {*}$outside -min 0   [concat $result_outputs $scan_outputs]

  # scan_en changes only between cycles of the 10 ns test clock, so in the
  # flow its path gets what the shift mode gives it: the test period less
  # the shift budget of 4 ns, counted against the functional capture edge.
  # Held to one functional period, the scan-enable paths into the
  # partitions led every setup repair of the top at -92 to -148 ps (runs
  # RT8 and RT9, u_slice2/scan_en and u_expansion/scan_en), while the header
  # inputs, which sign-off times, were left at -96.3 ps (S32).
  if {$mode eq "flow"} {
    set_input_delay {*}$outside -max [expr {$period - (10000 - 4000)}] [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

set reset_synchronizer [get_pins u_reset.u_sync.stage1_n*/D]

# The input delay only gives rst_n a clock, so that its bounded path counts as
# constrained; the max delay below replaces the clock check.
set_input_delay -clock clk 0 [get_ports rst_n]

# rst_n is asynchronous and is sampled only by the synchronizer, so its path is
# bounded in length rather than timed against the clock.
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n] -to $reset_synchronizer

# A hold check on an asynchronous input has no meaning; the synchronizer
# resolves an edge that lands on the clock.
set_false_path -hold -from [get_ports rst_n] -to $reset_synchronizer
