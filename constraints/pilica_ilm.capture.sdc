# ============================================================================
# pilica_ilm.capture.sdc : top level, scan capture mode at the test clock
# ============================================================================

set mode capture
source constraints/pilica_ilm.sdc
