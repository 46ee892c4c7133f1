# ============================================================================
# pilica_ilm.shift.sdc : top level, scan shift mode
# ============================================================================

set mode shift
source constraints/pilica_ilm.sdc
