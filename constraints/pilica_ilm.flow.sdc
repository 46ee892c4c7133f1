# ============================================================================
# pilica_ilm.flow.sdc : top level, implementation, scan enable left free
# ============================================================================

set mode flow
source constraints/pilica_ilm.sdc
