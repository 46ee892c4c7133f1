# ============================================================================
# ilm_slice.sdc : lookup slice constraints shared by every mode
# ============================================================================

source constraints/clock.sdc

# ----------------------------------------------------------------------------
# Table macros
# ----------------------------------------------------------------------------

# The fakerams have a typical view only, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Header in, lookup out
# ----------------------------------------------------------------------------

set input_names  {rst_n hdr_* scan_in[*]}
set output_names {lkp_* scan_out[*]}

source constraints/partition.sdc

# The header crossing has a hold budget of its own (specification,
# section 13.3)
set_input_delay {*}$outside -min $header_min [get_ports hdr_*]

# The lookup crossing's hold budget binds the launching side: the outputs
# arrive at least lookup_out_min after the slice's mean clock (specification,
# section 13.3)
set_output_delay {*}$outside -min [expr {-$lookup_out_min}] [get_ports lkp_*]
