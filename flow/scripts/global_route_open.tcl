# ============================================================================
# global_route_open.tcl : global route that keeps its overflow
# ============================================================================

# The stock step's incremental passes refuse a route with overflow
# (GRT-0116, GRT-0232) even where the first pass allowed it. This step
# routes once, keeps what overflows and writes the stock step's results,
# so that detailed routing can run and the misses are measured.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
set tree_first [expr {[info exists ::env(ILM_HTREE_FIRST)] && $::env(ILM_HTREE_FIRST)}]
if {$tree_first} {
  # The tree's clock layers are a setting of the session, not of the database
  source $::env(FLOW_SCRIPTS)/htree.tcl
  source $::env(FLOW_SCRIPTS)/htree_route.tcl
  ::htree::assign_layers
  ::htree_route::route $::env(REPORTS_DIR)/congestion.rpt
} else {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The top's H-tree taps on the global route's wires, before any repair
if {[info exists ::env(ILM_GRT_TAP_REPORT)] && $::env(ILM_GRT_TAP_REPORT)} {
  source $::env(FLOW_SCRIPTS)/htree.tcl
  source $::env(FLOW_SCRIPTS)/plan.tcl
  # The SDC again against the built tree: it brings the clock arrival
  # helpers that the report uses
  set ::clock_tree_built 1
  read_sdc $::env(ILM_FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  ::htree::write_reports $::env(REPORTS_DIR)/htree_taps_grt.csv $::env(REPORTS_DIR)/htree_taps_grt.rpt \
    $::plan::partition_latency [::htree::timing_summary]
  utl::info FLW 1000 "Tap report at global route written to $::env(REPORTS_DIR)/htree_taps_grt.rpt"

  # The taps to one arrival again, on the routed wires
  if {[info exists ::env(ILM_GRT_CLOCK_BALANCE)] && $::env(ILM_GRT_CLOCK_BALANCE)} {
    ::htree::balance_at_global_route
    ::htree::write_reports $::env(REPORTS_DIR)/htree_taps_grt_balanced.csv \
      $::env(REPORTS_DIR)/htree_taps_grt_balanced.rpt $::plan::partition_latency [::htree::timing_summary]
    utl::info FLW 1001 "Taps balanced at global route: $::env(REPORTS_DIR)/htree_taps_grt_balanced.rpt"
    report_worst_slack -max
    report_worst_slack -min
  }
}

# The incremental routes keep an overflow that the first route was allowed
# to keep: in run R14 the first route left 19 edges at the slice corridor's
# mouth, and the incremental route after design repair stopped on GRT-0232
set incremental {}
if {"-allow_congestion" in $::env(GLOBAL_ROUTE_ARGS)} {
  set incremental -allow_congestion
}

# A level with repair at global route (ILM_GRT_REPAIR=1) takes the stock
# step's repair on the global route's parasitics: design rules, then setup
# and hold, each followed by legal placement and an incremental route
proc repair_at_global_route {incremental suffix} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design$suffix.rpt
  estimate_parasitics -global_routing
  # Delay cells for hold only: free for the design rules, repair_design
  # takes HB1xp67 as a wire buffer (slice ECO on run R19: 378 ps of slew)
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing$suffix.rpt
  estimate_parasitics -global_routing
  check_placement -verbose
  report_worst_slack -max
  report_worst_slack -min
}
# Delay cells on the pins of the endpoints under MARGIN ps of hold, as in
# the post-route ECO, up to ILM_GRT_HOLD_CELLS of them
proc hold_cells_at_global_route {margin incremental} {
  source $::env(FLOW_SCRIPTS)/eco_hold.tcl
  global_route -start_incremental
  set added [eco_hold $margin $margin \
    [expr {[info exists ::env(ILM_ECO_HOLD_SETUP_RESERVE)] ? $::env(ILM_ECO_HOLD_SETUP_RESERVE) : 10}] \
    [expr {[info exists ::env(ILM_GRT_HOLD_CELLS)] ? $::env(ILM_GRT_HOLD_CELLS) : 400}] grt_hold]
  utl::info FLW 1032 "Global route: $added delay cells on endpoints under $margin ps of hold"
  detailed_placement
  global_route -end_incremental {*}$incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final_hold.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
}

set repair [expr {[info exists ::env(ILM_GRT_REPAIR)] && $::env(ILM_GRT_REPAIR)}]
if {$repair} {
  repair_at_global_route $incremental ""
  # A level routed in one pass takes the delay cells after its repair when
  # ILM_GRT_FINAL_HOLD_MARGIN exceeds the flow's hold margin. In the
  # expansion partition of run R24 the stock repair stopped at -10.3 ps on
  # u_lane1.s14_stack[237]/SI (RSZ-0064), 821 endpoints under the margin
  # before it, and sign-off read -24.6 ps at FF on the scan inputs.
  if {!$tree_first && [info exists ::env(ILM_GRT_FINAL_HOLD_MARGIN)] &&
      $::env(ILM_GRT_FINAL_HOLD_MARGIN) > $::env(HOLD_SLACK_MARGIN)} {
    hold_cells_at_global_route $::env(ILM_GRT_FINAL_HOLD_MARGIN) $incremental
  }
}

# The incremental routes after the tree-first route saw an empty grid, so
# every net is routed again, the tree first, on the repaired netlist. The
# new routes undo part of the repair (RT8: setup -93.5 to -139.5 ps, and
# INVx1 _11757_ at 533.6 ps of slew on the result output res2_handle[19]),
# so the repair runs once more, and only its new nets keep routes that
# took no account of the congestion.
if {$tree_first} {
  ::htree_route::route $::env(REPORTS_DIR)/congestion_final.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  if {$repair} {
    # The last repair may take a larger hold margin (ILM_GRT_FINAL_HOLD_MARGIN,
    # ps; the flow's own by default). RT11d's worst hold went from +4.0 ps
    # on the global route's wires to -7.7 ps on the routed ones, and the
    # post-route ECO's delay cells for the 290 endpoints then under 6 ps did
    # not fit within its cell limit (EC19). At 12 ps (trial RT12b) the stock
    # repair counted 782 endpoints and kept 2 buffers, the delay cells below
    # found 20 endpoints under 12 ps and took 13, and the worst hold was
    # +2.6 ps: the trial was not routed.
    set hold_margin $::env(HOLD_SLACK_MARGIN)
    set final_hold_margin [expr {[info exists ::env(ILM_GRT_FINAL_HOLD_MARGIN)] ? $::env(ILM_GRT_FINAL_HOLD_MARGIN) : $hold_margin}]
    set ::env(HOLD_SLACK_MARGIN) $final_hold_margin
    repair_at_global_route $incremental _final
    set ::env(HOLD_SLACK_MARGIN) $hold_margin
    # The stock hold repair leaves an endpoint whose driver also feeds a
    # load that setup needs (RT11a: 56 endpoints up to -66.9 ps): those get a
    # delay cell on their own pin, as in the post-route ECO
    if {$final_hold_margin > $hold_margin} {
      hold_cells_at_global_route $final_hold_margin $incremental
    }
    # The design rules again on the final routes, up to
    # ILM_GRT_FINAL_DRV_PASSES times (none by default). In RT11d the final
    # guide took res2_stack[52] from its BUFx3 at (152.4, 87.2) um north,
    # then down the die's east edge on M3, about 270 um, and sign-off read
    # 756.7 ps of slew there, 98 pins over the limit in all (S36). In trial
    # RT12 the final routes left 43 pins over the limit; the resizer, whose
    # buffering follows a Steiner tree and not the detoured route, added 4
    # buffers in three passes and 42 pins stayed over it.
    set passes [expr {[info exists ::env(ILM_GRT_FINAL_DRV_PASSES)] ? $::env(ILM_GRT_FINAL_DRV_PASSES) : 0}]
    for {set pass 1} {$pass <= $passes} {incr pass} {
      estimate_parasitics -global_routing
      set slews [sta::max_slew_violation_count]
      set caps [sta::max_capacitance_violation_count]
      utl::info FLW 1030 "Final routes, pass $pass: $slews pins over the slew limit, $caps over the capacitance limit"
      if {$slews + $caps == 0} {
        break
      }
      # The delay cells, freed for the hold repair, are barred again
      if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
      }
      repair_design_helper
      global_route -start_incremental
      detailed_placement
      global_route -end_incremental {*}$incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_final_drv_$pass.rpt
    }
    if {$passes > 0} {
      estimate_parasitics -global_routing
      utl::info FLW 1031 "Final routes after the passes: [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over the capacitance limit"
      report_worst_slack -max
      report_worst_slack -min
    }
  }
  if {[info exists ::env(ILM_GRT_TAP_REPORT)] && $::env(ILM_GRT_TAP_REPORT)} {
    ::htree::write_reports $::env(REPORTS_DIR)/htree_taps_grt_final.csv \
      $::env(REPORTS_DIR)/htree_taps_grt_final.rpt $::plan::partition_latency [::htree::timing_summary]
  }
}

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
