# ============================================================================
# ilm_expansion.shift.sdc : expansion partition, scan shift mode
# ============================================================================

set mode shift
source constraints/ilm_expansion.sdc
