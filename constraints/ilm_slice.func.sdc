# ============================================================================
# ilm_slice.func.sdc : lookup slice, functional mode
# ============================================================================

set mode func
source constraints/ilm_slice.sdc
