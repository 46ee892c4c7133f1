# ============================================================================
# global_place_post.tcl : chains and checks after global placement
# ============================================================================

# ILM_NO_STATIONS leaves the descriptor stages where the placer put them,
# for a trial against the station placement (the top's route overflow of
# run R17)
if {$::env(DESIGN_NAME) eq "pilica_ilm" && ![info exists ::env(ILM_NO_STATIONS)]} {
  source $::env(FLOW_SCRIPTS)/station_place.tcl
}
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
