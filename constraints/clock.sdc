# ============================================================================
# clock.sdc : clock, variation and scan mode of every level
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set period [dict get {func 888 flow 888 shift 10000 capture 10000} $mode]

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
# Scan modes
# ----------------------------------------------------------------------------

# The flow leaves scan_en free and times it as a data input, so that both the
# capture and the shift paths are repaired for hold. The capture mode does
# the same at the 10 ns test clock: scan_en is timed there to every scan
# flop's SE pin and every clock gate's test enable, within one test period.
if {$mode eq "func"} {
  # Functional mode: scan muxes select D and the clock-gate test enables are off
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode: the scan flops' own SE pins are held at 1, so that their
  # muxes select SI. scan_en itself stays free: a clock gate whose test
  # enable is held at 1 passes no rising edge in OpenSTA, and with scan_en
  # held only the registers on the ungated clock would be timed. A netlist
  # before scan insertion has no scan flop and holds nothing here.
  set scan_select [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
  if {[llength $scan_select] > 0} {
    set_case_analysis 1 $scan_select
  }
}
