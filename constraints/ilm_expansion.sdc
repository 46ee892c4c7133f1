# ============================================================================
# ilm_expansion.sdc : expansion partition constraints shared by every mode
# ============================================================================

source constraints/clock.sdc

# ----------------------------------------------------------------------------
# Binding macros
# ----------------------------------------------------------------------------

# The fakerams have a typical view only, so they carry twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Lookup in, result out
# ----------------------------------------------------------------------------

set input_names  {rst_n lkp* scan_in[*]}
set output_names {res* scan_out[*]}

source constraints/partition.sdc

# The lookup crossing has a hold budget of its own (specification,
# section 13.3)
set_input_delay {*}$outside -min $lookup_min [get_ports lkp*]
