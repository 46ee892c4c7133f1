# ============================================================================
# ilm_slice.capture.sdc : lookup slice, scan capture mode at the test clock
# ============================================================================

set mode capture
source constraints/ilm_slice.sdc
