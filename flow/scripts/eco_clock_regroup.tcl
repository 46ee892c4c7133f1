# ============================================================================
# eco_clock_regroup.tcl : far registers moved to a nearer clock leaf, routed
# ============================================================================

# A routed level's registers that lie more than ILM_ECO_CLOCK_REGROUP_UM um
# from their leaf buffer move to the nearest leaf of the same root (the tree
# step's own regrouping, flow/scripts/clock.tcl), and only the leaf nets
# that lost or gained a register are routed again. In the slice of R32 the
# tree builder hung s7_slot[211], [212] and [219], in the corridor at y 46
# to 49 um, on a leaf in the band at y 93 um, 48.5 to 50.2 um away, and
# sign-off S56 read their clock pins at 124.3 ps of slew at TT (limit 60);
# a leaf of the same gate stands 3.4 to 7.4 um from them. The result
# replaces 5_2_route.odb only when its router leaves no more violations
# than the database's own report and no net without wires; the database
# before it is kept as 5_2_route_pre_regroup.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/clock.tcl
set block [ord::get_db_block]
if {![info exists ::env(ILM_ECO_CLOCK_REGROUP_UM)]} {
  utl::error FLW 1093 "ILM_ECO_CLOCK_REGROUP_UM is not set"
}

# The registers of each clock net, before and after
proc clock_members {} {
  set members {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set members [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
  }
  return $members
}
set before [clock_members]
set moved [::ilm_clock::regroup_far_sinks $::env(ILM_ECO_CLOCK_REGROUP_UM)]
if {$moved == 0} {
  utl::warn FLW 1094 "No register lies more than $::env(ILM_ECO_CLOCK_REGROUP_UM) um from its leaf: the database stays"
  exit
}
set after [clock_members]
set nets {}
dict for {name members} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $members} {
    lappend nets [$block findNet $name]
  }
}
utl::info FLW 1095 "[llength $nets] leaf nets routed again: [lmap net $nets {$net getName}]"

file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_pre_regroup.odb
global_route -start_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  grt::add_net_to_route $net
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_regroup.rpt
set unguided [lmap net $nets {expr {[llength [$net getGuides]] ? [continue] : [$net getName]}}]
if {[llength $unguided]} {
  utl::error FLW 1096 "Leaf nets without a guide after the incremental global route: $unguided"
}

set report $::env(REPORTS_DIR)/5_2_route_regroup_drc.rpt
file delete $report
set start [clock seconds]
detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
utl::info FLW 1097 "Detailed route after the regrouping took [expr {[clock seconds] - $start}] s"

proc violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  return [regexp -all -line {^violation type:} $text]
}
# The database's own report: the further route's, the ECO's or the router's
set own ""
foreach name {5_2_route_eco_repair_drc.rpt 5_2_route_eco_drc.rpt 5_route_drc.rpt} {
  if {[file exists $::env(REPORTS_DIR)/$name]} {
    set own $::env(REPORTS_DIR)/$name
    break
  }
}
set violations_before [violations $own]
set violations_after [violations $report]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
utl::info FLW 1098 "Router violations: $violations_before before ([file tail $own]), $violations_after after; [llength $unrouted] nets without wires"
if {$violations_after <= $violations_before && ![llength $unrouted]} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  if {$own ne ""} {
    file copy -force $report $own
  }
  utl::info FLW 1099 "The regrouped database replaces 5_2_route.odb"
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_regroup_set_aside.odb
  utl::warn FLW 1100 "The regrouping's route is set aside: 5_2_route.odb stays"
}
