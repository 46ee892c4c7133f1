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
