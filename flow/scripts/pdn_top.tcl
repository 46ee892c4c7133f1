# ============================================================================
# pdn_top.tcl : top rails, straps over the partitions and M8/M9 mesh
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
# Top grid
# ----------------------------------------------------------------------------

# The M5 straps match the partitions' own and run only in the channels and
# strips; M6 crosses everything and lands on the partitions' M5 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::plan::strap_width -spacing $::plan::strap_spacing \
  -pitch $::plan::strap_pitch -offset $::plan::strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {ilm_slice ilm_expansion} \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M5 M6}
