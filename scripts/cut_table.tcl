# ============================================================================
# cut_table.tcl : signals and tracks across the slice's cut lines
# ============================================================================

# Reads a placed slice (ILM_DATABASE) and, for each cut line of the plan,
# counts the signal nets with pins on both sides within the cut's span and
# the routing tracks that cross it. Over a macro only M5 crosses.
#
# Beside the raw count, the tracks are split into rows free of macros and
# M5 over macros, less those beside rails and straps. Over a macro only the
# M5 tracks that run into rows on both sides of the line can carry a net
# across it.

set script_dir   [file dirname [file normalize [info script]]]
set flow_scripts [file join [file dirname $script_dir] flow scripts]

read_db $::env(ILM_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Straps and reserve of the plan
# ----------------------------------------------------------------------------

# plan.tcl reads the level sizes when it loads; only its strap figures are
# used here
foreach name {ILM_SLICE_SIZE ILM_EXPANSION_SIZE ILM_DIE_SIZE} {
  if {![info exists ::env($name)]} {
    set ::env($name) {}
  }
}
source [file join $flow_scripts plan.tcl]

set handle [open [file join $flow_scripts grt_pre.tcl]]
set text [read $handle]
close $handle
if {![regexp {set_global_routing_layer_adjustment\s+M2-M5\s+([0-9.]+)} $text -> reserve]} {
  error "grt_pre.tcl sets no M2-M5 layer adjustment"
}

# Cut lines in slice coordinates, each across the whole slice: name,
# direction of the line and position
set cuts {
  {node_a_column   vertical    8.5}
  {node_b_column   vertical    34.0}
  {adjacency       vertical    46.7}
  {row_1           horizontal  70.0}
  {row_0           horizontal  21.0}
}

# Horizontal layers cross a vertical cut, vertical layers a horizontal one
set pitches {M2 0.039 M3 0.036 M4 0.048 M5 0.048}

proc net_class {name} {
  foreach {pattern class} {
    {^hdr_}                      header_input
    {^s[23]_}                    header_stage
    {^s[4-7]_slot|^read_slot}    slot_pipeline
    {^s[4-6]_node}               node_macro
    {^s[4-7]_adjacency}          adjacency_macro
    {^s7_node}                   node_fields
    {^lkp_}                      lookup_output
    {^u_.*u_macro}               macro_read
  } {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return other
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Length of the span [low, high] at the cut that no macro covers
proc open_length {direction position low high macros} {
  set covered {}
  foreach box $macros {
    lassign $box x1 y1 x2 y2
    if {$direction eq "vertical" && $position > $x1 && $position < $x2} {
      lappend covered [list [expr {max($low, $y1)}] [expr {min($high, $y2)}]]
    } elseif {$direction eq "horizontal" && $position > $y1 && $position < $y2} {
      lappend covered [list [expr {max($low, $x1)}] [expr {min($high, $x2)}]]
    }
  }
  set blocked 0.0
  foreach span $covered {
    lassign $span a b
    if {$b > $a} {
      set blocked [expr {$blocked + $b - $a}]
    }
  }
  return [expr {$high - $low - $blocked}]
}

# ----------------------------------------------------------------------------
# Supply shapes and tracks
# ----------------------------------------------------------------------------

# Rails and straps as {layer x1 y1 x2 y2} in database units: the M1/M2
# rails and M5 straps of the database, and the straps of the current plan
# (plan.tcl) that the database lacks
proc supply_shapes {block} {
  set shapes {}
  set seen [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer ni {M1 M2 M5}} {
          continue
        }
        lappend shapes [list $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        if {$layer eq "M5"} {
          dict set seen [$wire xMin] 1
        }
      }
    }
  }
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set width [expr {round($::plan::strap_width * $dbu)}]
  set gap   [expr {round($::plan::strap_spacing * $dbu)}]
  set pitch [expr {round($::plan::strap_pitch * $dbu)}]
  set lefts {}
  for {set left [expr {[$core xMin] + round($::plan::strap_offset * $dbu) - $width / 2}]} \
      {$left + 2 * $width + $gap <= [$core xMax]} {incr left $pitch} {
    lappend lefts $left
  }
  if {[dict exists $::plan::end_straps [$block getName]]} {
    foreach centre [dict get $::plan::end_straps [$block getName]] {
      lappend lefts [expr {round($centre * $dbu) - $width / 2}]
    }
  }
  set missing {}
  foreach left $lefts {
    foreach x [list $left [expr {$left + $width + $gap}]] {
      if {![dict exists $seen $x]} {
        lappend shapes [list M5 $x [$core yMin] [expr {$x + $width}] [$core yMax]]
        lappend missing [format "%.3f-%.3f" [expr {$x / double($dbu)}] [expr {($x + $width) / double($dbu)}]]
      }
    }
  }
  return [list $shapes $missing]
}

# Tracks of a layer that cross a line of the given direction, in database
# units along the line
proc track_positions {block layer direction} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  return [expr {$direction eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
}

# Spans along the line, in database units, of the shapes of one layer that
# cross it
proc crossing_spans {shapes layer direction position} {
  set spans {}
  foreach shape $shapes {
    lassign $shape name x1 y1 x2 y2
    if {$name ne $layer} {
      continue
    }
    if {$direction eq "vertical" && $position > $x1 && $position < $x2} {
      lappend spans [list $y1 $y2]
    } elseif {$direction eq "horizontal" && $position > $y1 && $position < $y2} {
      lappend spans [list $x1 $x2]
    }
  }
  return $spans
}

# Whether a track of the layer stands within spacing of one of the spans
proc track_blocked {layer track spans} {
  set width [$layer getWidth]
  foreach span $spans {
    lassign $span low high
    set spacing [expr {max([$layer getSpacing], [$layer findV55Spacing [expr {max($width, $high - $low)}] 0])}]
    if {2 * $track + $width + 2 * $spacing > 2 * $low && 2 * $track - $width - 2 * $spacing < 2 * $high} {
      return 1
    }
  }
  return 0
}

# Whether rows stand on both sides of the line along a track, so that the
# track can carry a net from cells on one side to cells on the other
proc reaches_rows {rows direction line track} {
  set below 0
  set above 0
  foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$direction eq "vertical"} {
      lassign [list $y1 $y2 $x1 $x2] from to low high
    } else {
      lassign [list $x1 $x2 $y1 $y2] from to low high
    }
    if {$track < $from || $track > $to} {
      continue
    }
    if {$high <= $line} { set below 1 }
    if {$low >= $line}  { set above 1 }
    if {$below && $above} {
      return 1
    }
  }
  return 0
}

proc in_spans {value spans} {
  foreach span $spans {
    lassign $span low high
    if {$value > $low && $value < $high} {
      return 1
    }
  }
  return 0
}

lassign [supply_shapes $block] supplies missing
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set macro_boxes [lmap box $macros {lmap value $box {expr {round($value * $dbu)}}}]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts [format "%-15s %-10s %5s %6s %5s  %5s %5s %5s %5s %5s %5s %5s %5s  %s" \
  cut line nets tracks use strip left macro left ends reach r.use grt classes]
set die [$block getDieArea]
foreach cut $cuts {
  lassign $cut name direction position
  set low  0.0
  set high [expr {($direction eq "vertical" ? [$die yMax] : [$die xMax]) / double($dbu)}]
  set counts [dict create]
  set total 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set below 0
    set above 0
    set driver ""
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
      lassign [expr {$direction eq "vertical" ? [list $x $y] : [list $y $x]}] across along
      if {$along < $low || $along > $high} {
        continue
      }
      if {$across < $position} { set below 1 } else { set above 1 }
    }
    foreach bterm [$net getBTerms] {
      set driver [$bterm getName]
    }
    if {$below && $above} {
      incr total
      dict incr counts [net_class $driver]
    }
  }
  set layers [expr {$direction eq "vertical" ? {M2 M4} : {M3 M5}}]
  set tracks 0
  set open [open_length $direction $position $low $high $macros]
  foreach layer $layers {
    set length [expr {$layer eq "M5" ? $high - $low : $open}]
    incr tracks [expr {int($length / [dict get $pitches $layer])}]
  }

  # Tracks by region along the line: strip rows free of macros, M5 over the
  # macros
  set line    [expr {round($position * $dbu)}]
  set covered [crossing_spans [lmap box $macro_boxes {linsert $box 0 macro}] macro $direction $line]
  set regions [dict create strip 0 strip_left 0 macro 0 macro_left 0 macro_ends 0]
  foreach layer $layers {
    set spans [crossing_spans $supplies $layer $direction $line]
    set tech_layer [$tech findLayer $layer]
    foreach track [track_positions $block $layer $direction] {
      set region [expr {[in_spans $track $covered] ? "macro" : "strip"}]
      if {$region eq "macro" && $layer ne "M5"} {
        continue
      }
      dict incr regions $region
      if {[track_blocked $tech_layer $track $spans]} {
        continue
      }
      dict incr regions ${region}_left
      if {$region eq "macro" && [reaches_rows $rows $direction $line $track]} {
        dict incr regions macro_ends
      }
    }
  }
  set reach [expr {[dict get $regions strip_left] + [dict get $regions macro_ends]}]

  set classes [lmap {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {format "%s %d" $class $count}]
  puts [format "%-15s %-10s %5d %6d %4.0f%%  %5d %5d %5d %5d %5d %5d %4.0f%% %4.0f%%  %s" $name $direction $total $tracks \
    [expr {$tracks ? 100.0 * $total / $tracks : 0}] \
    [dict get $regions strip] [dict get $regions strip_left] \
    [dict get $regions macro] [dict get $regions macro_left] [dict get $regions macro_ends] \
    $reach [expr {$reach ? 100.0 * $total / $reach : 0}] \
    [expr {$reach ? 100.0 * $total / ($reach * (1.0 - $reserve)) : 0}] [join $classes ", "]]
}
puts [format "grt: nets against reach less the %.0f%% global-route reserve on M2 to M5" [expr {100.0 * $reserve}]]
if {[llength $missing]} {
  puts "planned straps not in the database, taken off as well: [join $missing {, }]"
}
