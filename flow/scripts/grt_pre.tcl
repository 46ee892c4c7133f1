# ============================================================================
# grt_pre.tcl : global-route capacities of the slice
# ============================================================================

# The corridor between the slice's macro rows carries every east-west net
# below the north band, so the platform's 25% capacity reserve is cut to
# 10% on the partition's layers.
set_global_routing_layer_adjustment M2-M5 0.10
