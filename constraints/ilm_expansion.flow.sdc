# ============================================================================
# ilm_expansion.flow.sdc : expansion partition, implementation, scan enable left free
# ============================================================================

set mode flow
source constraints/ilm_expansion.sdc
