# ============================================================================
# global_place_post.tcl : chains and checks after global placement
# ============================================================================

# The descriptor stages stay where the placer puts them. Every station
# placement tried overflowed the top's global route (runs R17 and trials
# TP6, TP7, TP9: 2,984 to over 12,000 edges, against 143 for the placer's
# own placement in trial TP5), so station_place.tcl runs only for a trial
# that names the stages to move (ILM_STATION_STAGES).
if {$::env(DESIGN_NAME) eq "pilica_ilm" && [info exists ::env(ILM_STATION_STAGES)]} {
  source $::env(FLOW_SCRIPTS)/station_place.tcl
}
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
