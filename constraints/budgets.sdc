# ============================================================================
# budgets.sdc : crossing budgets of the partitions, in ps
# ============================================================================

# Derived in the specification's budget section (section 13.3). Each side of
# a crossing owns 40% of the period at -max.
set crossing_max [expr {0.6 * $period}]

# Earliest data arrival after the capturing partition's mean clock at FF.
# Ports without a figure of their own keep the estimate made before the
# trees existed.
set crossing_min -33
set header_min   -21
set lookup_min    30

# The launching side of the lookup crossing carries the capturing side's
# budget plus the clock terms by which the two partitions' trees may differ:
# the tap spread of the top tree (20 ps limit) and the tolerance between
# partition latencies (10 ps), so that the slice's outputs promise the
# expansion partition's +30 ps (specification, section 13.3)
set tap_spread        20
set latency_tolerance 10
set lookup_out_min    [expr {$lookup_min + $tap_spread + $latency_tolerance}]
