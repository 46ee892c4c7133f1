# ============================================================================
# ilm_expansion.func.sdc : expansion partition, functional mode
# ============================================================================

set mode func
source constraints/ilm_expansion.sdc
