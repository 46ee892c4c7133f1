# ============================================================================
# ilm_slice.shift.sdc : lookup slice, scan shift mode
# ============================================================================

set mode shift
source constraints/ilm_slice.sdc
