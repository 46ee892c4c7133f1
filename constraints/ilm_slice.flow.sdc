# ============================================================================
# ilm_slice.flow.sdc : lookup slice, implementation, scan enable left free
# ============================================================================

set mode flow
source constraints/ilm_slice.sdc
