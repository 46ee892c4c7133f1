# ============================================================================
# eco_route.tcl : last timing and rule fixes on the routed database
# ============================================================================

# Runs between detailed routing and the filler step, from the router's
# database kept as 5_2_route_pre_eco.odb, and writes 5_2_route.odb. The
# repair reads parasitics extracted from the routed wires at every corner,
# so that it sees the misses that sign-off sees. Only cells that the repair adds,
# resizes to another footprint or moves lose their nets' wires, which are
# routed again; a swap between threshold flavours keeps its wires. A miss
# that needs more than a few hundred cells goes back to the stage that
# caused it: past ILM_ECO_MAX_CELLS the step leaves the routed database as
# it was, so that sign-off measures the misses.
#
# A second round (ILM_ECO_ROUND=2) takes the first round's result when it
# was set aside only for pins over the slew limit on its rerouted wires
# (trials EC4 and EC6: setup met, one rerouted net over the limit). It
# starts from that database and its own extraction, repairs the design
# rules alone on the routed wires, and is judged against the figures
# before the first round.
source $::env(SCRIPTS_DIR)/load.tcl
set round [expr {[info exists ::env(ILM_ECO_ROUND)] ? $::env(ILM_ECO_ROUND) : 1}]
set input [dict get {1 5_2_route_pre_eco 2 5_2_route_eco_round1} $round]
load_design $input.odb 5_1_grt.sdc
set block [ord::get_db_block]
if {$round == 1} {
  file delete $::env(RESULTS_DIR)/5_2_eco_round2.todo
}
set max_cells [expr {[info exists ::env(ILM_ECO_MAX_CELLS)] ? $::env(ILM_ECO_MAX_CELLS) : 400}]

# Parasitics of the routed wires, extracted in a session of their own by
# eco_extract.tcl, since the extractor rewrites the wires of the database
# it reads. One set of rules serves both corners. They are read ahead of the
# constraints, since the ports' budgets take their reference register from
# the clock arrivals at the time the SDC is read. Read after it, the
# reference is chosen on unextracted wires: in the slice of run EC10 that
# gave read_slot[1], whose clock arrives 21.5 ps after that of sign-off's
# binding_limit[7] at SS.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/[dict get {1 5_2_route_eco 2 5_2_route_eco_round1} $round].spef
}

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(ILM_FLOW_SDC)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Worst setup and hold slack in ps and the pins over their slew limit
proc eco_figures {} {
  sta::redirect_string_begin
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  if {![regexp {worst slack max (\S+)} $text -> setup] || ![regexp {worst slack min (\S+)} $text -> hold]} {
    utl::error FLW 955 "No worst slack in the report:\n$text"
  }
  set slew [regexp -all -line {\(VIOLATED\)$} $text]
  return [list $setup $hold $slew]
}

proc eco_report {title} {
  utl::info FLW 950 $title
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
  report_check_types -max_slew -max_capacitance -violators
}
eco_report "Before the ECO round $round, on extracted parasitics"
# The figures before the first round judge both rounds
set figures_file $::env(RESULTS_DIR)/5_2_eco_before.txt
if {$round == 1} {
  set before [eco_figures]
  set stream [open $figures_file w]
  puts $stream $before
  close $stream
} else {
  set stream [open $figures_file]
  set before [string trim [read $stream]]
  close $stream
  utl::info FLW 949 "Figures before the first round: setup, hold, slew pins $before; after it: [eco_figures]"
}

# Cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The top's H-tree taps are brought together on the routed wires ahead of
# the repairs, so that these see the clock as it stays (ILM_ECO_TAPS: the
# target spread in ps). Threshold swaps keep the cells' footprints, so no
# wire is routed again for them.
if {$round == 1 && [info exists ::env(ILM_ECO_TAPS)] && $::env(ILM_ECO_TAPS) ne ""} {
  source $::env(FLOW_SCRIPTS)/htree.tcl
  ::htree::balance_routed_taps $::env(ILM_ECO_TAPS)
  eco_report "After the tap swaps"
}

# The repairs. Design rules and setup are repaired by threshold swaps
# alone, which keep every cell's footprint and so its wires: in the slice of
# run R19, repair_design at a 20% margin resized 203 cells to other
# footprints, and the reroute of their 559 nets stopped on a pin without
# access (DRT-1231) and left 133 violations, setup -112.4 ps. Setup then
# may add buffers up to 1% of the cells, and hold gets delay cells of its
# own (eco_hold below).
global_route -start_incremental
# The design rules take the flow's own margin: at 10%, a pin that the
# rerouted wires took to 328 ps (limit 320) had been left alone (trial EC4)
set slew_margin [expr {[info exists ::env(ILM_ECO_SLEW_MARGIN)] ? $::env(ILM_ECO_SLEW_MARGIN) : $::env(SLEW_MARGIN)}]

# Hold by delay cells ahead of each failing endpoint (flow/scripts/eco_hold.tcl)
source $::env(FLOW_SCRIPTS)/eco_hold.tcl
# Repeaters on long nets of failing paths and stronger output port drivers
# (flow/scripts/eco_ports.tcl)
source $::env(FLOW_SCRIPTS)/eco_ports.tcl

# Input ports whose first cell lies far from the port, on a path that
# misses setup, get a buffer at the port, which takes all of the port's
# loads: the placer had moved the top's scan input buffers far from their
# ports (scan_in[15] at the west edge, y 128.5 um, its buffer at the die's
# north-west corner, 121 um away, undriven but by the port), and that
# wire and the slice's 113 ps setup time at its scan inputs left
# scan_in[15..17] to u_slice2/scan_in[1..3] short of setup (-42.0 ps on
# the final slice views). Step 6 of ILM_ECO_STEPS, run first.
proc eco_port_buffers {distance cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set done {}
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      continue
    }
    set bterm [sta::sta_to_db_port [sta::Pin_port $start]]
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in $done} {
      continue
    }
    lappend done $name
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      lassign [$iterm getAvgXY] ok x y
      set far [expr {max($far, abs($x - $px) + abs($y - $py))}]
      lappend loads [sta::find_pin [$iterm getName]]
    }
    if {$far < $distance * $dbu || ![llength $loads]} {
      continue
    }
    # Next to the port, inside the core
    set x [expr {min(max($px, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu) / double($dbu)}]
    set y [expr {min(max($py, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu) / double($dbu)}]
    incr count
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name eco_port_$count -net_name eco_port_${count}_net
    utl::info FLW 1072 [format "eco_port_%d %s at %s, whose first cell lay %.1f um away: setup %.1f ps" \
      $count $cell $name [expr {$far / double($dbu)}] [get_property $path slack]]
  }
  utl::info FLW 1073 "$count port buffers added"
}

set steps [list \
  [list repair_design -slew_margin $slew_margin -cap_margin 10 -match_cell_footprint -verbose] \
  [list repair_timing -setup -setup_margin 2 -repair_tns 100 -match_cell_footprint -verbose] \
  [list repair_timing -setup -setup_margin 2 -repair_tns 100 -max_buffer_percent \
     [expr {[info exists ::env(ILM_ECO_BUFFER_PERCENT)] ? $::env(ILM_ECO_BUFFER_PERCENT) : 1}] -verbose] \
  [list eco_hold [expr {[info exists ::env(ILM_ECO_HOLD_MARGIN)] ? $::env(ILM_ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}] \
     [expr {[info exists ::env(ILM_ECO_PORT_HOLD_MARGIN)] ? $::env(ILM_ECO_PORT_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN) + 13}] \
     [expr {[info exists ::env(ILM_ECO_HOLD_SETUP_RESERVE)] ? $::env(ILM_ECO_HOLD_SETUP_RESERVE) : 10}] \
     [expr {$max_cells / 2}]] \
  [list repair_design -slew_margin $slew_margin -cap_margin 10 -match_cell_footprint -verbose] \
  [list eco_port_buffers 40 BUFx12f_ASAP7_75t_L] \
  [list eco_port_repeaters 60 BUFx12f_ASAP7_75t_L 20] \
  [list eco_output_drivers 60 BUFx12f_ASAP7_75t_L]]
# Steps 7 (repeaters on the long nets of failing paths, an input port's
# buffer moved to its port first) and 8 (stronger drivers of the output
# ports over their slew limit) run only where ILM_ECO_STEPS names them.
set default_steps [lrange $steps 0 5]
# ILM_ECO_STEPS keeps some of them, by position (1 to 8), in its order. The top leaves
# out the design-rule steps and caps the setup step's buffers
# (ILM_ECO_BUFFER_PERCENT, percent of the cells): in EC29 its buffers for
# slew and setup, 216 cells, and the 300 delay cells took 989 nets to be
# routed again, and the detours that their incremental global route gave
# its crowded channels took setup from -52.4 to -259.4 ps and slew pins
# from 78 to 137 (u_slice3/scan_en at 901.9 ps).
if {[info exists ::env(ILM_ECO_STEPS)] && $::env(ILM_ECO_STEPS) ne ""} {
  set steps [lmap position $::env(ILM_ECO_STEPS) {lindex $steps [expr {$position - 1}]}]
} else {
  set steps $default_steps
}
if {$round == 2} {
  set steps [list [list repair_design -slew_margin $slew_margin -cap_margin 10 -verbose]]
}
# The flow's hold cells that hold still needs keep their masters while
# setup is repaired: in the slice of run R19 the threshold swaps for setup
# took the scan input's delay cell (HB4xp67) to a BUFx4 of the same
# footprint, and hold at its flop went from -7.4 to -33.0 ps. A hold cell
# whose hold slack (worst of the paths through its output) is
# ILM_ECO_HOLD_KEEP ps or more stays free: in the expansion partition of
# run R21 the worst setup path ran from lkp1_stack[191] through a hold cell
# of 210 ps at the slow corner, and held, setup stayed at -46.1 ps (EC9).
# ILM_ECO_HOLD_KEEP = all holds every hold cell: in the slice, freeing those
# over 30 ps let the swaps break hold on more paths than the hold step's
# 200 cells mend (EC12), where holding all of them met hold (EC10).
set keep [expr {[info exists ::env(ILM_ECO_HOLD_KEEP)] ? $::env(ILM_ECO_HOLD_KEEP) : 30}]
set held {}
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]] ||
      [regexp {^hold\d+$} [$inst getName]] || [string match *_delay* [$inst getName]]} {
    incr hold_cells
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    if {$keep ne "all"} {
      set pin [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} "[$inst getName]/Y"]]]
      set slack [get_property $pin slack_min]
    }
    if {$keep eq "all" || $slack < $keep} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
utl::info FLW 999 "[llength $held] of $hold_cells hold cells of the flow kept as they are (hold slack under $keep ps)"
foreach step $steps {
  if {[catch {{*}$step} message]} {
    if {[string match *RSZ-0074* $message]} {
      # The resizer reads each net's global route; a net that the delay
      # cells split can leave it none to read (expansion partition, R29's
      # ECO again: '_18400_' in the last design-rule step). The step is left
      # out, and the reroute below routes the net again.
      utl::warn FLW 1054 "[lindex $step 0] found a net without a readable global route and was left out: $message"
      continue
    }
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 959 "[lindex $step 0] reached its buffer limit: $message"
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# Unchanged cells, and cells that kept their footprint, stay where they are
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $routed $name]} {
    lappend changed $inst
    continue
  }
  if {[dict get $routed $name] ne $now} {
    lassign [dict get $routed $name] master x y orient
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} family
    regsub {_ASAP7_75t_(R|L|SL)$} [lindex $now 0] {} now_family
    if {$family ne $now_family || [lrange $now 1 end] ne [list $x $y $orient]} {
      lappend changed $inst
      continue
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed] > $max_cells} {
  utl::warn FLW 953 "[llength $changed] cells changed, more than $max_cells: the routed database stays as it was"
  exit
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
# Nets that the router's own report names in a violation are routed again
# as well (expansion partition, run R21: two shorts at a binding macro's pin
# edge, of which the ECO's reroute mended the lane 0 pair). The report is
# that of the database the round starts from: the router's, or for a round
# on a later database its own (ILM_ECO_ROUTER_REPORT, a file in the
# reports folder). A round on the slice's further-routed database (RR6)
# would otherwise have routed again the four nets that the router's report
# named and that RR6 had mended, and counted its violations against the
# router's four.
set router_report $::env(REPORTS_DIR)/[expr {[info exists ::env(ILM_ECO_ROUTER_REPORT)] ? $::env(ILM_ECO_ROUTER_REPORT) : "5_route_drc.rpt"}]
if {[info exists ::env(ILM_ECO_ROUTER_REPORT)] && ![file exists $router_report]} {
  utl::error FLW 1101 "No router report $router_report"
}
proc eco_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  return [regexp -all -line {^violation type:} $text]
}
set violations_before [eco_violations $router_report]
set report $router_report
if {[file exists $report]} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set named 0
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    # The database keeps the report's escaped brackets in its names
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
      incr named
    }
  }
  utl::info FLW 995 "$named nets named in the router's violations routed again"
}
set nets [lsort -unique $nets]
# Each net that loses its wires is handed to the incremental global route
# by name: the route marks only the nets that its own callbacks saw change,
# and at the top 81 of the 114 nets of EC36 (the resized cells' nets, the
# named nets and some output ports) got no guide and stayed unrouted, which
# the router does not count as a violation
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  grt::add_net_to_route $net
}
utl::info FLW 951 "[llength $changed] cells changed, [llength $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
# The incremental route gives guides only to the nets that the repairs
# created; a global route call after it routes the nets handed over
# (a trial on RT18: a destroyed output net had no guide after the
# incremental call and 7 after this one, in 4 s)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_nets.rpt
set unguided {}
foreach net $nets {
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  utl::warn FLW 1078 "[llength $unguided] of the [llength $nets] nets to route have no guide: [lrange $unguided 0 19]"
}

# The router can stop on a pin that it finds no access point for
# (DRT-1231), on a net that kept its wires next to a new cell (trial SE3).
# The nets of that pin's cell then lose their wires as well, and the route
# starts again.
proc eco_inaccessible_pin {} {
  set log $::env(LOG_DIR)/[dict get {1 5_2_eco_route 2 5_2_eco_route_round2} $::round].log
  if {![file exists $log]} {
    return ""
  }
  set stream [open $log]
  set text [read $stream]
  close $stream
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  return [lindex $pins end]
}

file delete $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt
set start [clock seconds]
set retried {}
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1 \
                 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]} {
  set pin [eco_inaccessible_pin]
  if {$pin eq "" || $pin in $retried || [llength $retried] >= 5} {
    error $message
  }
  lappend retried $pin
  set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
  if {$inst eq "NULL"} {
    error $message
  }
  set cleared 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  utl::warn FLW 958 "No access point at $pin: $cleared nets of [$inst getName] routed again"
}
utl::info FLW 954 "ECO detailed route took [expr {[clock seconds] - $start}] s"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Slack on the new wires, once the database is written. A repaired net's
# new wires are not known to the repair, so an ECO can come out worse: in
# the slice's first ECO, setup went from +5.3 to -62.3 ps. The router's
# database then stays as it was.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco_after.spef
}
eco_report "After the ECO, on extracted parasitics"
lassign $before setup_before hold_before slew_before
lassign [eco_figures] setup_after hold_after slew_after
utl::info FLW 956 [format "ECO: setup %.1f to %.1f ps, hold %.1f to %.1f ps, slew violations %d to %d" \
  $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after]
# The ECO is judged by the checks it leaves failing: setup, hold and slew.
# It is set aside if a check that passed now fails. If it makes a failing
# check pass, the others that still fail may lose up to 5 ps (the
# expansion partition of the clean run met setup, -33.3 to +3.7 ps, while
# hold went from -16.3 to -18.3 ps). Otherwise no figure may get worse by
# more than 2 ps or by a slew pin, and one must gain more than 2 ps.
set fails_before [list [expr {$setup_before < 0}] [expr {$hold_before < 0}] [expr {$slew_before > 0}]]
set fails_after  [list [expr {$setup_after < 0}] [expr {$hold_after < 0}] [expr {$slew_after > 0}]]
set newly_failing 0
set newly_passing 0
foreach before $fails_before after $fails_after {
  if {!$before && $after} { incr newly_failing }
  if {$before && !$after} { incr newly_passing }
}
set tolerance [expr {$newly_passing ? 5.0 : 2.0}]
set worse_setup [expr {$setup_after < min($setup_before, 0.0) - $tolerance}]
set worse_hold  [expr {$hold_after < min($hold_before, 0.0) - $tolerance}]
set worse_slew  [expr {$slew_after > $slew_before}]
set gained [expr {$newly_passing ||
                  ($setup_before < 0.0 && $setup_after > $setup_before + 2.0) ||
                  ($hold_before < 0.0 && $hold_after > $hold_before + 2.0)}]
# A first round that fails only on slew pins goes to the second round
set slew_newly_failing [expr {!([lindex $fails_before 2]) && [lindex $fails_after 2]}]
set timing_only_fails [expr {$newly_failing - $slew_newly_failing}]
file delete $::env(RESULTS_DIR)/5_2_eco_round2.todo
# The route may not leave more violations than the router's own (counted
# before the route, since that report may be the ECO's own, which the
# route writes anew)
set violations_after  [eco_violations $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt]
# Nets left without wires are opens, counted with the router's violations
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] ||
      [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  set guided [llength [lmap name $unrouted {expr {[llength [[$block findNet $name] getGuides]] ? $name : [continue]}}]]
  utl::warn FLW 1077 "[llength $unrouted] nets have no wires after the ECO's route, $guided of them with a guide: [lrange $unrouted 0 19]"
  incr violations_after [llength $unrouted]
}
utl::info FLW 996 "Router violations: $violations_before before the ECO, $violations_after after it"
set worse_route [expr {$violations_after > $violations_before}]
if {$worse_route || $newly_failing || $worse_setup || $worse_hold || $worse_slew || !$gained} {
  utl::warn FLW 957 "The ECO round $round gained nothing or made a check worse: the router's database stays"
  file copy -force $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route_eco_set_aside.odb
  file copy -force $::env(RESULTS_DIR)/5_2_route_pre_eco.odb $::env(RESULTS_DIR)/5_2_route.odb
  if {$round == 1 && !$worse_route && !$timing_only_fails && !$worse_setup && !$worse_hold && $gained && $slew_after > 0} {
    utl::info FLW 948 "The first round failed on slew alone: a second round repairs the design rules on its routed wires"
    file copy -force $::env(RESULTS_DIR)/5_2_route_eco_set_aside.odb $::env(RESULTS_DIR)/5_2_route_eco_round1.odb
    close [open $::env(RESULTS_DIR)/5_2_eco_round2.todo w]
  }
}
