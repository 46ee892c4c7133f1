# ============================================================================
# scan_shift.tcl : gate netlist of one level for the shift simulation
# ============================================================================

# The database carries its technology, cell and macro views, so nothing else
# is read before it.
read_db $::env(ILM_SCAN_DB)
write_verilog $::env(ILM_SCAN_NETLIST)
