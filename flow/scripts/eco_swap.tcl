# ============================================================================
# eco_swap.tcl : threshold swaps for the last setup misses
# ============================================================================

# Runs on the filled database of a routed level, after a sign-off run, on
# that run's parasitics, one corner and mode a session as sign-off times
# them. The ports' budgets count from the register nearest the mean clock
# arrival, which is chosen afresh at every corner, and sign-off extracts
# with its own via resistances: on the slice of run EC10 the flow's
# extraction with both corners loaded gave setup -25.2 ps where sign-off
# gave -3.7 ps (S24), and the post-route ECO had met it on its own figures.
#
# A swap to a faster threshold flavour keeps the cell's footprint and so its
# wires and parasitics. ILM_SWAP_STEP selects the session:
#   propose   at SS in func mode, the swaps that bring every setup endpoint
#             to ILM_SWAP_SETUP_TARGET ps
#   check     at ILM_SWAP_CORNER in ILM_SWAP_MODE, keeps the swaps that
#             leave hold at least ILM_SWAP_HOLD_TARGET ps (or no worse)
#   apply     at SS in func mode, applies the swaps that are left and
#             writes the database
# With ILM_SWAP_DIRECTION = hold the swaps go the other way, to a slower
# flavour, for the last hold misses: propose at FF in func mode brings every
# hold endpoint to ILM_SWAP_HOLD_TARGET ps, check keeps the swaps that leave
# setup at least ILM_SWAP_SETUP_TARGET ps (or no worse) at ILM_SWAP_CORNER
# in ILM_SWAP_MODE, and apply works at FF in func mode. A delay cell's
# flavour is part of its delay: in the expansion partition of run R29 the
# scan input's last hold cell, a BUFx2 of the super-low flavour, left
# scan_in[1] to u_lane1.s11_hop[5]/SI at -1.6 ps (S50).
set step       $::env(ILM_SWAP_STEP)
set direction  [expr {[info exists ::env(ILM_SWAP_DIRECTION)] ? $::env(ILM_SWAP_DIRECTION) : "setup"}]
if {$direction ni {setup hold}} {
  utl::error FLW 1068 "ILM_SWAP_DIRECTION is setup or hold, not $direction"
}
set database   $::env(RESULTS_DIR)/6_1_fill.odb
set swaps      $::env(RESULTS_DIR)/6_1_swaps.txt
set rejected   $::env(RESULTS_DIR)/6_1_swaps_rejected.txt
if {$step eq "clear"} {
  file delete $swaps $rejected
  exit
}

# ----------------------------------------------------------------------------
# One corner, one mode
# ----------------------------------------------------------------------------

set corner [expr {$step eq "check" ? $::env(ILM_SWAP_CORNER) : ($direction eq "hold" ? "FF" : "SS")}]
set mode [expr {$step eq "check" ? $::env(ILM_SWAP_MODE) : "func"}]
foreach library $::env([dict get {SS SLOW FF FAST TT TYPICAL} $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
# Parasitics ahead of the constraints, whose port budgets measure the clock
# arrivals as they are read
read_spef $::env(ILM_SWAP_PARASITICS)/$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN_NAME).$mode.sdc
set_propagated_clock [all_clocks]
utl::info FLW 1003 "Swap step $step at $corner in $mode mode"

proc read_list {file} {
  if {![file exists $file]} {
    return {}
  }
  set stream [open $file]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not $lines {}]
}

proc write_list {file lines} {
  set stream [open $file w]
  foreach line $lines {
    puts $stream $line
  }
  close $stream
}

# Worst hold slack through the instance's outputs
proc hold_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "NULL" && $pin ne ""} {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
      }
    }
  }
  return $worst
}

# Worst setup slack through the instance's signal pins, inputs too, so
# that a register's own setup checks count
proc setup_through {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin ne "NULL" && $pin ne ""} {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
      }
    }
  }
  return $worst
}

proc slower {master} {
  if {[regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
    return ${base}_ASAP7_75t_[dict get {L R SL L} $flavour]
  }
  return ""
}

proc faster {master} {
  if {[regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    return ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
  }
  return ""
}

proc report_figures {title} {
  utl::info FLW 1004 $title
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
}

# ----------------------------------------------------------------------------
# Propose
# ----------------------------------------------------------------------------

if {$step eq "propose" && $direction eq "hold"} {
  set target [expr {[info exists ::env(ILM_SWAP_HOLD_TARGET)] ? $::env(ILM_SWAP_HOLD_TARGET) : 2.0}]
  set barred [lmap line [read_list $rejected] {lindex $line 0}]
  report_figures "Before the swaps"
  # One entry for each cell, from its flavour in the database to its last:
  # a cell may go two steps, from super-low to regular
  set proposed [dict create]
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    lappend endpoints [get_property $path endpoint]
  }
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    while {[set slack [get_property $endpoint slack_min]] < $target} {
      set path [lindex [find_timing_paths -to $endpoint -path_delay min -group_path_count 1] 0]
      set best ""
      set best_slack $slack
      # The cells that drive the path, and the capturing register itself,
      # whose hold time differs by flavour
      set candidates {}
      foreach pin [lmap point [get_property $path points] {get_property $point pin}] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "" && $iterm ne "NULL" && [$iterm isOutputSignal]} {
          lappend candidates $iterm
        }
      }
      set leaf ""
      if {![get_property $endpoint is_port]} {
        lappend candidates [sta::sta_to_db_pin $endpoint]
        # With ILM_SWAP_CLOCK = 1, the buffer that drives the capturing
        # register's clock pin, to a faster flavour: its whole leaf takes
        # its clock earlier
        if {[info exists ::env(ILM_SWAP_CLOCK)] && $::env(ILM_SWAP_CLOCK)} {
          set capturing [[sta::sta_to_db_pin $endpoint] getInst]
          foreach clock_pin [$capturing getITerms] {
            set clock_net [$clock_pin getNet]
            if {$clock_net ne "NULL" && [$clock_net getSigType] eq "CLOCK" && [$clock_pin isInputSignal]} {
              foreach driver [$clock_net getITerms] {
                if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
                  set leaf $driver
                  lappend candidates $driver
                }
              }
            }
          }
        }
      }
      foreach iterm $candidates {
        set inst [$iterm getInst]
        set from [[$inst getMaster] getName]
        set to [expr {$iterm eq $leaf ? [faster $from] : [slower $from]}]
        if {$to eq "" || [$db findMaster $to] eq "NULL" || [$inst getName] in $barred ||
            ([[$iterm getNet] getSigType] eq "CLOCK" && $iterm ne $leaf) || [$inst isDoNotTouch]} {
          continue
        }
        $inst swapMaster [$db findMaster $to]
        set trial [get_property $endpoint slack_min]
        $inst swapMaster [$db findMaster $from]
        if {$trial > $best_slack + 0.2} {
          set best $inst
          set best_slack $trial
          set best_to $to
          set best_from $from
        }
      }
      if {$best eq ""} {
        utl::warn FLW 1069 [format "%s: hold %.1f ps and no swap on its path helps" $name $slack]
        break
      }
      $best swapMaster [$db findMaster $best_to]
      set original $best_from
      if {[dict exists $proposed [$best getName]]} {
        set original [lindex [dict get $proposed [$best getName]] 0]
      }
      dict set proposed [$best getName] [list $original $best_to]
      utl::info FLW 1070 [format "%s %s to %s: hold at %s %.1f to %.1f ps" \
        [$best getName] $best_from $best_to $name $slack $best_slack]
    }
  }
  write_list $swaps [lmap {name swap} $proposed {list $name {*}$swap}]
  report_figures "After [dict size $proposed] swaps"
  exit
}

if {$step eq "propose"} {
  set target [expr {[info exists ::env(ILM_SWAP_SETUP_TARGET)] ? $::env(ILM_SWAP_SETUP_TARGET) : 2.0}]
  set barred [lmap line [read_list $rejected] {lindex $line 0}]
  report_figures "Before the swaps"
  set proposed {}
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    lappend endpoints [get_property $path endpoint]
  }
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set tried {}
    while {[set slack [get_property $endpoint slack_max]] < $target} {
      set path [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
      set best ""
      set best_slack $slack
      # The path's pins are read before any trial swap, which ends the path
      # object: the top's propose step aborted in OpenROAD on a stale path
      # after 62 swaps (round 12)
      set pins [lmap point [get_property $path points] {get_property $point pin}]
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL" || ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set from [[$inst getMaster] getName]
        set to [faster $from]
        if {$to eq "" || [$db findMaster $to] eq "NULL" || [$inst getName] in $barred ||
            [$inst getName] in $tried || [[$iterm getNet] getSigType] eq "CLOCK" || [$inst isDoNotTouch]} {
          continue
        }
        $inst swapMaster [$db findMaster $to]
        set trial [get_property $endpoint slack_max]
        $inst swapMaster [$db findMaster $from]
        if {$trial > $best_slack + 0.2} {
          set best $inst
          set best_slack $trial
          set best_to $to
          set best_from $from
        }
      }
      if {$best eq ""} {
        utl::warn FLW 1005 [format "%s: setup %.1f ps and no swap on its path helps" $name $slack]
        break
      }
      $best swapMaster [$db findMaster $best_to]
      lappend tried [$best getName]
      lappend proposed [list [$best getName] $best_from $best_to]
      utl::info FLW 1006 [format "%s %s to %s: setup at %s %.1f to %.1f ps" \
        [$best getName] $best_from $best_to $name $slack $best_slack]
    }
  }
  write_list $swaps $proposed
  report_figures "After [llength $proposed] swaps"
  exit
}

# ----------------------------------------------------------------------------
# Check hold, or apply
# ----------------------------------------------------------------------------

set hold_target [expr {[info exists ::env(ILM_SWAP_HOLD_TARGET)] ? $::env(ILM_SWAP_HOLD_TARGET) : 2.0}]
set kept {}
set dropped [read_list $rejected]
report_figures "Before the swaps"
foreach line [read_list $swaps] {
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    utl::error FLW 1007 "Swap of $name from $from: the cell is not in the database as proposed"
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {$step eq "check" && $drives_clock} {
    # A clock buffer moves every register of its leaf: kept only if no
    # worst slack falls under its target or below where it was, and no
    # total negative slack grows, setup and hold alike
    set targets [list max [expr {[info exists ::env(ILM_SWAP_SETUP_TARGET)] ? $::env(ILM_SWAP_SETUP_TARGET) : 2.0}] \
                      min $hold_target]
    set before [dict create]
    foreach {side target} $targets {
      dict set before $side [list [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
    }
    $inst swapMaster [$db findMaster $to]
    set worse ""
    foreach {side target} $targets {
      lassign [dict get $before $side] worst_before tns_before
      set worst_after [sta::worst_slack -$side]
      set tns_after [sta::total_negative_slack -$side]
      if {($worst_after < $worst_before && $worst_after < $target) || $tns_after < $tns_before - 1e-3} {
        append worse [format " %s %.1f to %.1f ps (total %.1f to %.1f)" $side $worst_before $worst_after $tns_before $tns_after]
      }
    }
    if {$worse ne ""} {
      $inst swapMaster [$db findMaster $from]
      lappend dropped [list $name $corner $mode]
      utl::info FLW 1075 "$name to $to dropped at $corner in $mode mode:$worse"
      continue
    }
  } elseif {$step eq "check" && $direction eq "hold"} {
    set setup_target [expr {[info exists ::env(ILM_SWAP_SETUP_TARGET)] ? $::env(ILM_SWAP_SETUP_TARGET) : 2.0}]
    set before [setup_through $inst]
    $inst swapMaster [$db findMaster $to]
    set after [setup_through $inst]
    if {$after < $setup_target && $after < $before} {
      $inst swapMaster [$db findMaster $from]
      lappend dropped [list $name $corner $mode $after]
      utl::info FLW 1071 [format "%s to %s dropped: setup at %s in %s mode %.1f to %.1f ps" \
        $name $to $corner $mode $before $after]
      continue
    }
  } elseif {$step eq "check"} {
    set before [hold_through $inst]
    $inst swapMaster [$db findMaster $to]
    set after [hold_through $inst]
    if {$after < $hold_target && $after < $before} {
      $inst swapMaster [$db findMaster $from]
      lappend dropped [list $name $corner $mode $after]
      utl::info FLW 1008 [format "%s to %s dropped: hold at %s in %s mode %.1f to %.1f ps" \
        $name $to $corner $mode $before $after]
      continue
    }
  } else {
    $inst swapMaster [$db findMaster $to]
  }
  lappend kept $line
}
report_figures "After [llength $kept] swaps"
write_list $swaps $kept
write_list $rejected $dropped
if {$step eq "apply"} {
  write_db $database
}
