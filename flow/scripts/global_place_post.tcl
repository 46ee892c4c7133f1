# ============================================================================
# global_place_post.tcl : chains and checks after global placement
# ============================================================================

if {$::env(DESIGN_NAME) eq "pilica_ilm"} {
  source $::env(FLOW_SCRIPTS)/station_place.tcl
}
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
