# ============================================================================
# ilm_expansion.capture.sdc : expansion partition, scan capture mode at the test clock
# ============================================================================

set mode capture
source constraints/ilm_expansion.sdc
