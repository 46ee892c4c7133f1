# ============================================================================
# eco_route_repair.tcl : further detailed routing of an ECO set aside for its route
# ============================================================================

# The post-route ECO is set aside when its reroute leaves more router
# violations than the router's own database had, however much it gained in
# timing (flow/scripts/eco_route.tcl). R29's ECO took setup from -63.5 to
# -10.9 ps and hold from -23.1 to -4.4 ps and left 250 violations, after a
# pin without an access point (DRT-1231) had made it destroy a register's
# nets. This step routes that database further, and keeps it only when the
# router's violations are no more than the router's database had.
# With ILM_REPAIR_AGAIN = 1 it routes the kept database (5_2_route.odb)
# further in the same way, judged against that database's own report:
# each new call of the router starts its passes again, with the wide
# search windows of the first (slice, R31: the set-aside ECO went from 516
# to 60 violations in the first pass and to 13 after the twentieth).
source $::env(SCRIPTS_DIR)/load.tcl
set again [expr {[info exists ::env(ILM_REPAIR_AGAIN)] && $::env(ILM_REPAIR_AGAIN)}]
set name [expr {$again ? "5_2_route.odb" : "5_2_route_eco_set_aside.odb"}]
set input $::env(RESULTS_DIR)/$name
if {![file exists $input]} {
  utl::error FLW 1049 "No $name: nothing to route further"
}
load_design $name 5_1_grt.sdc
# With ILM_REPAIR_NETS = 1 the nets that the database's own router report
# names, signal and clock, lose their wires and take a new global route
# before the router runs: further passes on the same guides left the
# slice's last 8 violations where they were (R31, RR2: wires that end on
# or cross the macros' edges where the global route had overflowed).
if {[info exists ::env(ILM_REPAIR_NETS)] && $::env(ILM_REPAIR_NETS)} {
  set block [ord::get_db_block]
  set named_report $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt
  if {![file exists $named_report]} {
    utl::error FLW 1065 "No router report $named_report to name the nets"
  }
  set stream [open $named_report]
  set text [read $stream]
  close $stream
  set nets {}
  foreach {all net_name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $net_name]]
    }
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  if {![llength $nets]} {
    utl::error FLW 1066 "The router report $named_report names no signal or clock net"
  }
  # The macros' outlines carry no global route on the layers their
  # obstructions cover, edge cells included: the slice's guides took M4
  # into gcells that u_node_b0's west edge only partly covers, and the
  # router left the wire there (_01470_ on M4 from x 25.8 to 27.8 um at
  # y 26.89 um, inside the macro, to reach M5 at x 27.756 um; RR3 with
  # new guides for the six nets left the same 8 violations)
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set region [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$v / double($dbu)}}]
    set layers {}
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      if {[catch {set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0} message]} {
        utl::warn FLW 1076 "No global route adjustment on $layer over [$inst getName]: $message"
      }
    }
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
  utl::info FLW 1067 "[llength $nets] nets named in the router report routed again: [lmap net $nets {$net getName}]"
}
# With ILM_REPAIR_KEEPOUT = 1 (and ILM_REPAIR_NETS = 1), each violation of
# the report that lies at a macro's edge holds its wire's track clear for
# the route: a routing obstruction on the violation's layer, over the
# violation's box on its track, reaching 0.15 um beyond it along the track.
# R32's router left four M4 wire ends 0 to 43 nm from the pins of
# u_node_b0, u_node_b1 and u_adjacency_a, on the tracks next to the pins,
# with no overflow in its global route; the router kept putting the wire
# ends there. The obstructions are removed before the database is written.
set keepouts {}
if {[info exists ::env(ILM_REPAIR_KEEPOUT)] && $::env(ILM_REPAIR_KEEPOUT)} {
  if {![info exists text]} {
    utl::error FLW 1091 "ILM_REPAIR_KEEPOUT needs ILM_REPAIR_NETS"
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.15 * $dbu)}]
  foreach {all srcs x1 y1 x2 y2 layer_name} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    if {![regexp {inst:} $srcs]} {
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lassign [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}] x1 y1 x2 y2
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set box [list [expr {$x1 - $reach}] $y1 [expr {$x2 + $reach}] $y2]
    } else {
      set box [list $x1 [expr {$y1 - $reach}] $x2 [expr {$y2 + $reach}]]
    }
    lappend keepouts [odb::dbObstruction_create $block $layer {*}$box]
    utl::info FLW 1092 "Track held clear on $layer_name at ([join [lmap v $box {format %.3f [expr {$v / double($dbu)}]}] {, }]) um"
  }
}
set report $::env(REPORTS_DIR)/5_2_route_eco_repair_drc.rpt
file delete $report
set start [clock seconds]
detailed_route -output_drc $report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
utl::info FLW 1050 "Further detailed route of the set-aside ECO took [expr {[clock seconds] - $start}] s"
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

proc violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  return [regexp -all -line {^violation type:} $text]
}
set before [violations $::env(REPORTS_DIR)/[expr {$again ? "5_2_route_eco_drc.rpt" : "5_route_drc.rpt"}]]
set after [violations $report]
utl::info FLW 1051 "Router violations: $before before, $after after the further route"
if {$after <= $before} {
  if {!$again} {
    file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_router.odb
  }
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  file copy -force $report $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt
  utl::info FLW 1052 "The further route replaces [expr {$again ? {the kept database} : {the router's database}}]"
} elseif {$again} {
  utl::warn FLW 1055 "The further route leaves more violations than the kept database: that stays"
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_set_aside.odb
  utl::warn FLW 1053 "The set-aside ECO still has more violations than the router's database: it stays aside"
}
