# ============================================================================
# global_place_post.tcl : chains and checks after global placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
