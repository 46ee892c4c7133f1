# ============================================================================
# eco_route.tcl : last timing and rule fixes on the routed database
# ============================================================================

# Runs between detailed routing and the filler step on 5_2_route.odb, and
# keeps the database it started from as 5_2_route_pre_eco.odb. Only cells
# that the repair adds, resizes or moves have their nets rerouted; the rest
# of the routing stays. A miss that needs more than a few hundred cells goes
# back to the stage that caused it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
exec cp $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(ILM_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair on the global route's parasitics
global_route -start_incremental
estimate_parasitics -global_routing
utl::info FLW 950 "Before the ECO"
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_buffer_percent 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 5

# Unchanged cells stay where they are
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed $name]} {
    lappend changed $inst
  } elseif {[dict get $routed $name] ne $now} {
    # A swap between threshold flavours keeps the footprint and the wires
    lassign [dict get $routed $name] master x y orient
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex $now 0] {} now_family
    if {$family ne $now_family || [lrange $now 1 end] ne [list $x $y $orient]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lrange [dict get $routed $name] 1 2] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set changed [lsort -unique $changed]

# Nets on changed cells lose their wires and are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "[llength $changed] cells changed, [llength $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set arguments [list -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$arguments

estimate_parasitics -global_routing
utl::info FLW 952 "After the ECO"
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
