# ============================================================================
# eco_ports.tcl : repeaters on long nets of failing paths, stronger drivers
#                 of output ports over their slew limit
# ============================================================================

# Sourced by the post-route ECO (eco_route.tcl) for its steps 7 and 8.
#
# The top's scan inputs run from the west edge to the slices' scan pins on
# their north edges: scan_in[16] enters at (0, 128.4) um, its input buffer
# stands in the north strip at (1.7, 249.6) and drives 158 um to
# u_slice2/scan_in[2] (RT20's global route: setup -52.3 ps, 67.4 ps on the
# port's own wire and 76.8 ps on the buffer's). A single buffer at the port
# (step 6) still drives the whole 280 um. The repeaters stand at equal
# steps along an L-shaped route, each on the free grid cell of the core
# (the partitions taken out) nearest its step, so that each drives one
# short segment; the wires between them may pass over the partitions on
# the top's own layers.

namespace eval ::eco_ports {}

# Free grid of the core: cells whose centre lies in no BLOCK instance (with
# a margin) and inside the core
proc ::eco_ports::grid {step margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {[$core xMin] / double($dbu)}]
  set y0 [expr {[$core yMin] / double($dbu)}]
  set nx [expr {int(([$core xMax] - [$core xMin]) / double($dbu) / $step)}]
  set ny [expr {int(([$core yMax] - [$core yMin]) / double($dbu) / $step)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
                          [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
    }
  }
  set free [dict create]
  for {set i 0} {$i < $nx} {incr i} {
    set x [expr {$x0 + ($i + 0.5) * $step}]
    for {set j 0} {$j < $ny} {incr j} {
      set y [expr {$y0 + ($j + 0.5) * $step}]
      set open 1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set open 0
          break
        }
      }
      if {$open} {
        dict set free "$i,$j" 1
      }
    }
  }
  return [list $x0 $y0 $nx $ny $free]
}

# Nearest free grid cell to a point (um)
proc ::eco_ports::nearest {grid step x y} {
  lassign $grid x0 y0 nx ny free
  set best ""
  set best_d 1e18
  set ci [expr {int(($x - $x0) / $step)}]
  set cj [expr {int(($y - $y0) / $step)}]
  for {set r 0} {$r < 40 && $best eq ""} {incr r} {
    for {set i [expr {$ci - $r}]} {$i <= $ci + $r} {incr i} {
      for {set j [expr {$cj - $r}]} {$j <= $cj + $r} {incr j} {
        if {[dict exists $free "$i,$j"]} {
          set d [expr {abs($x - ($x0 + ($i + 0.5) * $step)) + abs($y - ($y0 + ($j + 0.5) * $step))}]
          if {$d < $best_d} {
            set best_d $d
            set best [list $i $j]
          }
        }
      }
    }
  }
  return $best
}

# Repeaters from DRIVER to LOAD (STA pins, either may be a port), one every
# SPACING um of their span, at equal steps along the better of the two
# L-shaped routes; the number added
set ::eco_ports::count 0
proc ::eco_ports::chain {grid step driver load spacing cell why} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $grid x0 y0
  if {[get_property $driver is_port]} {
    set term [sta::sta_to_db_port [sta::Pin_port $driver]]
    set box [$term getBBox]
    set from [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  } else {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok x y
    set from [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  if {[get_property $load is_port]} {
    set box [[sta::sta_to_db_port [sta::Pin_port $load]] getBBox]
    set to [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  } else {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
    set to [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set name [get_full_name $load]
  set span [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
  if {$span < $spacing} {
    return 0
  }
  # The repeaters stand at equal steps along the better of the two
  # L-shaped routes, each at the free grid cell nearest its step; the
  # route whose repeaters add the least length to the span is taken
  set repeaters [expr {int($span / $spacing)}]
  if {$repeaters < 1} {
    return 0
  }
  set best {}
  set best_length 1e18
  foreach order {hv vh} {
    lassign $from fx fy
    lassign $to tx ty
    set corner [expr {$order eq "hv" ? [list $tx $fy] : [list $fx $ty]}]
    set first [expr {abs($fx - [lindex $corner 0]) + abs($fy - [lindex $corner 1])}]
    set points {}
    for {set r 1} {$r <= $repeaters} {incr r} {
      set d [expr {$span * $r / double($repeaters + 1)}]
      if {$d <= $first} {
        set f [expr {$first > 0 ? $d / $first : 0}]
        set px [expr {$fx + ([lindex $corner 0] - $fx) * $f}]
        set py [expr {$fy + ([lindex $corner 1] - $fy) * $f}]
      } else {
        set f [expr {($d - $first) / ($span - $first)}]
        set px [expr {[lindex $corner 0] + ($tx - [lindex $corner 0]) * $f}]
        set py [expr {[lindex $corner 1] + ($ty - [lindex $corner 1]) * $f}]
      }
      set spot [::eco_ports::nearest $grid $step $px $py]
      if {$spot eq ""} {
        set points {}
        break
      }
      lassign $spot i j
      lappend points [list [expr {$x0 + ($i + 0.5) * $step}] [expr {$y0 + ($j + 0.5) * $step}]]
    }
    if {![llength $points]} {
      continue
    }
    set length 0
    set last $from
    foreach point [concat $points [list $to]] {
      set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      set last $point
    }
    if {$length < $best_length} {
      set best_length $length
      set best $points
    }
  }
  if {![llength $best] || $best_length > 1.2 * $span} {
    utl::warn FLW 1102 [format "No repeaters from %s to %s: the rows near its route add %.1f um to its %.1f um" \
      [get_full_name $driver] $name [expr {$best_length - $span}] $span]
    return 0
  }
  set length $best_length
  # From the load back to the driver: each repeater takes the load, or
  # the repeater inserted after it, as its load
  set target $load
  for {set r $repeaters} {$r >= 1} {incr r -1} {
    lassign [lindex $best [expr {$r - 1}]] x y
    incr ::eco_ports::count
    set cell_name eco_repeater_$::eco_ports::count
    insert_buffer -buffer_cell $cell -load_pins [list $target] -location [list $x $y] \
      -buffer_name $cell_name -net_name ${cell_name}_net
    set inst ""
    if {[get_property $target is_port]} {
      set net [[sta::sta_to_db_port [sta::Pin_port $target]] getNet]
    } else {
      set net [[sta::sta_to_db_pin $target] getNet]
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
      }
    }
    if {$inst eq "" || ![string match ${cell_name}* [$inst getName]]} {
      utl::error FLW 1103 "No repeater ahead of [get_full_name $target] after its insertion"
    }
    set target [sta::find_pin [$inst getName]/A]
  }
  utl::info FLW 1104 [format "%d repeaters %s from %s to %s, %.1f um through them (span %.1f um): %s" \
    $repeaters $cell [get_full_name $driver] $name $length $span $why]
  return $repeaters
}

# Repeaters on the nets of the worst setup paths whose driver lies more than
# SPACING um from the path's load on the net (Manhattan), one every SPACING
# um of that span; a net whose nearest rows would lengthen it by more than
# a fifth gets none. Only the path's own load moves behind
# the repeaters; other loads stay on the driver. At most LIMIT nets.
proc eco_port_repeaters {spacing cell limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step 2.0
  set grid [::eco_ports::grid $step 1.0]
  lassign $grid x0 y0
  # An input port's own buffer moves next to the port first, so that its
  # repeaters start there: the placer had put scan_in[16]'s input buffer in
  # the north-west corner, 121 um from the port and 158 um from its load
  set core [$block getCoreArea]
  set moved 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port] || [get_property $start direction] ne "input"} {
      continue
    }
    set term [sta::sta_to_db_port [sta::Pin_port $start]]
    set loads [$term getNet]
    set loads [expr {$loads eq "NULL" ? {} : [$loads getITerms]}]
    if {[llength $loads] != 1} {
      continue
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set box [$term getBBox]
    set px [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 2 * $dbu)}]
    set py [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
    lassign [$inst getLocation] ix iy
    if {abs($ix - $px) + abs($iy - $py) < $spacing * $dbu / 2} {
      continue
    }
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    incr moved
    utl::info FLW 1108 [format "%s moved next to its port %s, from %.1f um away" [$inst getName] [$term getName] \
      [expr {(abs($ix - $px) + abs($iy - $py)) / double($dbu)}]]
  }
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set pins [lmap ref [get_property $path points] {get_property $ref pin}]
    for {set k 0} {$k < [llength $pins] - 1} {incr k} {
      set driver [lindex $pins $k]
      set load [lindex $pins [expr {$k + 1}]]
      if {[get_property $load direction] ne "input" || [get_property $load is_port]} {
        continue
      }
      if {[get_property $driver is_port]} {
        if {[get_property $driver direction] ne "input"} {
          continue
        }
      } elseif {[get_property $driver direction] ne "output"} {
        continue
      }
      set name [get_full_name $load]
      if {[dict exists $found $name]} {
        continue
      }
      dict set found $name [list $driver $load $slack]
    }
  }
  set count 0
  set nets 0
  dict for {name entry} $found {
    if {$nets >= $limit} {
      break
    }
    lassign $entry driver load slack
    set added [::eco_ports::chain $grid $step $driver $load $spacing $cell [format "setup %.1f ps" $slack]]
    if {$added} {
      incr nets
      incr count $added
    }
  }
  utl::info FLW 1105 "$count repeaters on $nets nets"
}

# Output ports over their slew limit: the buffer or inverter that drives the
# port takes the strong master of its family and flavour, and a port more
# than SPACING um from its driver gets repeaters (CELL) as in
# eco_port_repeaters (the placer left the result ports' output buffers in
# the east channel, 100 um from their ports on the south edge:
# res2_stack[88] at 635.7 ps against 320 ps on RT20's global route, driven
# by a BUFx3; a BUFx12f alone left it at 537.4 ps there).
proc eco_output_drivers {spacing cell} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set grid [::eco_ports::grid 2.0 1.0]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count 0
  set repeaters 0
  set seen {}
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
      continue
    }
    set term [$block findBTerm $name]
    if {$term eq "NULL" || [$term getIoType] ne "OUTPUT"} {
      continue
    }
    foreach iterm [[$term getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst getName] in $seen || [$inst isDoNotTouch]} {
        continue
      }
      lappend seen [$inst getName]
      lappend drivers [list $inst $iterm $name]
    }
  }
  # Repeaters first, then the swaps, which the timer does not follow
  # (a swap ahead of an insertion stopped it with EST-0104)
  foreach entry $drivers {
    lassign $entry inst iterm name
    set driver [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set port [sta::find_pin $name]
    incr repeaters [::eco_ports::chain $grid 2.0 $driver $port $spacing $cell "slew at the port"]
  }
  foreach entry $drivers {
    lassign $entry inst iterm name
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x\d+f?_ASAP7_75t_(R|L|SL)$} $master -> family flavour]} {
      set strong [expr {$family eq "BUF" ? "BUFx12f" : "INVx11"}]_ASAP7_75t_$flavour
      if {$master ne $strong} {
        $inst swapMaster [$db findMaster $strong]
        incr count
        utl::info FLW 1106 "[$inst getName] $master to $strong at $name"
      }
    }
  }
  utl::info FLW 1107 "$count output port drivers made stronger, $repeaters repeaters ahead of output ports"
}
