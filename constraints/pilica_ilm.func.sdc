# ============================================================================
# pilica_ilm.func.sdc : top level, functional mode
# ============================================================================

set mode func
source constraints/pilica_ilm.sdc
