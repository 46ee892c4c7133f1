# ============================================================================
# cut_table.tcl : signals and tracks across the slice's cut lines
# ============================================================================

# Reads a placed slice (ILM_DATABASE) and, for each cut line of the plan,
# counts the signal nets with pins on both sides within the cut's span and
# the routing tracks that cross it. Over a macro only M5 crosses.

read_db $::env(ILM_DATABASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

puts [format "%-15s %-10s %8s %8s %6s  %s" cut line nets tracks use classes]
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
  set classes [lmap {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {format "%s %d" $class $count}]
  puts [format "%-15s %-10s %8d %8d %5.0f%%  %s" $name $direction $total $tracks \
    [expr {$tracks ? 100.0 * $total / $tracks : 0}] [join $classes ", "]]
}
