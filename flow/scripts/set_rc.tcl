# ============================================================================
# set_rc.tcl : wire parasitics for placement-stage estimates, every level
# ============================================================================

# The platform's figures for M1 to M7 and the vias
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires run on M4 and M5 in the partitions and the top's local trees,
# and on M6 and M7 in the top's H-tree. The platform's clock estimate of
# 51 ohm/um is that of M2; M5 has 19.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the top's mesh (PSM-0021). Values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01
