# ============================================================================
# clock.sdc : clock, variation and scan mode of every level
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period [dict get {func 888 flow 888 shift 10000} $mode]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Scan mode
# ----------------------------------------------------------------------------

# The flow leaves scan_en free and times it as a data input, so that both the
# capture and the shift paths are repaired for hold.
if {$mode eq "func"} {
  # Functional mode: scan muxes select D and the clock-gate test enables are off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: scan muxes select SI and every clock gate is held open
  set_case_analysis 1 [get_ports scan_en]
}
