# ============================================================================
# pdn_partition.tcl : partition rails and M5 supply straps
# ============================================================================

source $::env(FLOW_SCRIPTS)/plan.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The M5 straps are the partition's supply pins; the top lands M6 on them
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::plan::strap_width -spacing $::plan::strap_spacing \
  -pitch $::plan::strap_pitch -offset $::plan::strap_offset
foreach centre [::plan::level_end_straps] {
  add_pdn_stripe -grid core -layer M5 -width $::plan::strap_width -spacing $::plan::strap_spacing \
    -pitch $::plan::strap_pitch -offset [expr {$centre - [lindex $::env(CORE_AREA) 0]}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The fakerams have their supplies as M4 bars across the whole macro, so the
# core straps that cross a macro land on every bar.
define_pdn_grid -name macro -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid macro -layers {M4 M5}
