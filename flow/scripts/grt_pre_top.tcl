# ============================================================================
# grt_pre_top.tcl : global-route capacities of the top level
# ============================================================================

# The north strip is 12 um high and its logic has about 3,000 nets that run
# 21 um east-west on average above the east column (4_cts, run G4), more than
# the strip's horizontal tracks hold. Over the partitions M6 and M7 carry only
# the top's crossing wires and the grid, whose straps are blockages already,
# so their capacity reserve is cut to 5% and that of M2 to M5 to 15%, which
# lets the router take east-west wires of the strip over the slices on M6.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.05

# With an overflow left, the router takes the non-default rule off one
# congested clock net at a time and repeats all its extra iterations (GRT-0273),
# which at this size never ends within the run. The tree's double-spacing
# rules are taken off every net before routing; the clock slew is judged by
# sign-off on the routed wires.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "grt_pre_top: non-default rule taken off $ndr_nets nets"
