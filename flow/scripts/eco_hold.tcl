# ============================================================================
# eco_hold.tcl : delay cells ahead of the endpoints that miss hold
# ============================================================================

# Sourced by the post-route ECO (eco_route.tcl) and by the global route's
# last repair of the top (global_route_open.tcl).

# Hold by delay cells ahead of each failing endpoint, one endpoint at a
# time, on the extracted parasitics. The resizer's own hold repair works on
# wire-load estimates once parasitics come from SPEF (EST-0027): in the
# slice of run R19 it saw -33.0 ps where the extraction gave -7.4 ps, and
# its 60 buffers mended nothing. An endpoint fed from an input port takes
# the larger margin ILM_ECO_PORT_HOLD_MARGIN: a port's budget is counted
# from the mean register clock, which sign-off reads on its own
# extraction, and at FF the flow's figure of those paths was 12.5 ps
# better than sign-off's (slice, run R19 against sign-off S17, scan_in[3]
# to s2_stack[1]/SI). A cell goes in only where the endpoint's setup slack
# keeps ILM_ECO_HOLD_SETUP_RESERVE ps over the cell's slow-corner delay.
# The cells are named PREFIX_N.
proc eco_hold {margin port_margin reserve max_cells {prefix eco_hold}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  # Delay cells by step, with their delay at the slow corner, ps, as an
  # upper estimate of what each costs setup
  set ladder {HB1xp67_ASAP7_75t_R 30 HB2xp67_ASAP7_75t_R 55 HB3xp67_ASAP7_75t_R 85 HB4xp67_ASAP7_75t_R 135}
  if {[info exists ::env(ILM_ECO_HOLD_LADDER)]} {
    set ladder $::env(ILM_ECO_HOLD_LADDER)
  }
  set cells [dict keys $ladder]
  # The delay cells are free for this step alone: with them free for the
  # design rules, repair_design took HB1xp67 as a wire buffer, whose
  # rerouted nets gave 378 ps of slew and setup -74.7 ps (slice, first
  # try of the ECO on run R19)
  unset_dont_use [get_lib_cells $cells]
  set inserted {}
  set count 0
  for {set round 1} {$round <= 6} {incr round} {
    set limit [expr {max($margin, $port_margin)}]
    # Endpoints and slacks first: a slack query below updates the timing,
    # which ends the paths found here
    set found {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $limit] {
      lappend found [list [get_property $path endpoint] [get_property $path slack] \
        [get_property [get_property $path startpoint] is_port]]
    }
    set acted 0
    foreach entry $found {
      lassign $entry pin slack from_port
      set want [expr {$from_port ? $port_margin : $margin}]
      if {$slack >= $want} {
        continue
      }
      set name [get_full_name $pin]
      set setup [get_property $pin slack_max]
      if {[dict exists $inserted $name]} {
        # A bigger cell in place of the last one, or another cell ahead
        set inst [$block findInst [dict get $inserted $name]]
        set now [[$inst getMaster] getName]
        set at [lsearch $cells $now]
        if {$at < [llength $cells] - 1} {
          set next [lindex $cells [expr {$at + 1}]]
          set cost [expr {[dict get $ladder $next] - [dict get $ladder $now]}]
          if {$setup - $cost < $reserve} {
            continue
          }
          $inst swapMaster [$db findMaster $next]
          incr acted
          continue
        }
      }
      if {$count >= $max_cells} {
        continue
      }
      # A delay cell on a long net takes the whole net to be routed again
      # (ILM_ECO_HOLD_MAX_NET, um of the net's bounding box): at the top the
      # reroute of 127 um nets from the north strip's buffers down the west
      # channel left 24 cut and 7 short violations there (EC34). Those
      # endpoints are left to the hold swaps on the finished database.
      if {[info exists ::env(ILM_ECO_HOLD_MAX_NET)] && ![get_property $pin is_port]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
          lassign [$other getAvgXY] ok x y
          lappend xs $x
          lappend ys $y
        }
        foreach other [$net getBTerms] {
          set box [$other getBBox]
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
        if {$span > $::env(ILM_ECO_HOLD_MAX_NET)} {
          utl::warn FLW 1074 [format "Hold %.1f ps at %s: its net spans %.1f um, past ILM_ECO_HOLD_MAX_NET; no delay cell" $slack $name $span]
          continue
        }
      }
      if {$setup - [dict get $ladder [lindex $cells 0]] < $reserve} {
        utl::warn FLW 969 [format "Hold %.1f ps at %s: setup slack %.1f ps leaves no room for a delay cell" $slack $name $setup]
        continue
      }
      incr count
      set cell_name ${prefix}_$count
      # An output port's endpoint is a block terminal, with no instance pin
      # (the slice's lkp_* carry the lookup crossing's hold budget)
      if {[get_property $pin is_port]} {
        set term [sta::sta_to_db_port [sta::Pin_port $pin]]
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set term [sta::sta_to_db_pin $pin]
        lassign [$term getAvgXY] ok x y
      }
      set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] -location $location \
        -buffer_name $cell_name -net_name ${cell_name}_net
      # The command may number the name: the new cell is the pin's driver
      set driver ""
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getName]
        }
      }
      if {$driver eq "" || ![string match ${cell_name}* $driver]} {
        utl::error FLW 997 "No delay cell ahead of $name after its insertion"
      }
      dict set inserted $name $driver
      utl::info FLW 998 [format "%s %s ahead of %s: hold %.1f ps, setup %.1f ps" \
        $driver [lindex $cells 0] $name $slack $setup]
      incr acted
    }
    utl::info FLW 994 "ECO hold round $round: [llength $found] endpoints under [format %.1f $limit] ps, $acted delay cells added or enlarged, $count in all"
    if {!$acted} {
      break
    }
  }
  # The delay cells are barred again; a buffer on the ladder was free before
  set_dont_use [get_lib_cells [lsearch -all -inline $cells HB*]]
  return $count
}
