# ============================================================================
# plan.tcl : floorplan figures shared by every level
# ============================================================================

namespace eval ::plan {
  lassign $::env(ILM_SLICE_SIZE)     slice_width     slice_height
  lassign $::env(ILM_EXPANSION_SIZE) expansion_width expansion_height
  lassign $::env(ILM_DIE_SIZE)       die_width       die_height

  # --------------------------------------------------------------------------
  # Partitions in the top: lower-left corner (um) and orientation
  # --------------------------------------------------------------------------

  variable partitions {
    u_slice0    {0.288   135.408 R0}
    u_slice1    {0.288   12.000  R0}
    u_expansion {72.576  12.000  R0}
    u_slice2    {155.760 135.408 MY}
    u_slice3    {155.760 12.000  MY}
  }

  # Lane of each slice, and the edge of the expansion partition it faces
  variable lanes {
    0 {u_slice0 west}
    1 {u_slice1 west}
    2 {u_slice2 east}
    3 {u_slice3 east}
  }

  # --------------------------------------------------------------------------
  # Macros in the partitions: lower-left corner (um) and orientation
  # --------------------------------------------------------------------------

  # Node A and node B face each other across the node channel, and the
  # adjacency pair stands back to back with node B, facing the east strip.
  # Over a macro only M5 is free, and it runs north-south. Node A's rows
  # therefore abut, so that no cells stand between them that only M5 could
  # reach, and the band above them is deeper. Node B and the adjacency pair
  # leave a corridor of full-width rows between their rows, which carries
  # the node read data from the channel east to the slot region
  # (specification, section 10.3). The lower node macros are turned over,
  # so that the read-data pins of all four node macros stand next to the
  # corridor's mouth; their origins move by half a track so that the
  # turned pins stay on the M4 tracks.
  variable slice_macros {
    u_node_a0.u_macro     {0.216  0.312  R180}
    u_node_a1.u_macro     {0.216  42.336 MY}
    u_node_b0.u_macro     {25.758 0.312  MX}
    u_node_b1.u_macro     {25.758 49.968 R0}
    u_adjacency_a.u_macro {42.478 0.288  MY}
    u_adjacency_b.u_macro {42.478 49.968 MY}
  }

  # Two binding macros back to back in each half, facing their own slices
  variable expansion_macros {
    u_lane0.u_binding.u_macro {19.818 127.392 R0}
    u_lane1.u_binding.u_macro {19.818 4.032   R0}
    u_lane2.u_binding.u_macro {36.538 127.392 MY}
    u_lane3.u_binding.u_macro {36.538 4.032   MY}
  }

  # --------------------------------------------------------------------------
  # Tracks and straps
  # --------------------------------------------------------------------------

  # M4 rows and M5 columns share one grid; M3 columns have their own
  variable pitch        0.048
  variable offset       0.012
  variable m3_pitch     0.036
  variable m3_offset    0.009
  variable pin_length   0.144

  # Partition M5 straps, which are also the partition supply pins
  variable strap_width   0.12
  variable strap_spacing 0.072
  variable strap_pitch   5.4
  variable strap_offset  1.35

  # Further strap pairs of one level, by the centre of the pair's first
  # strap (um from the level's origin). In the slice the east strip's rows
  # start 4.2 um west of the regular pair at 55.566 um, beside the adjacency
  # macros, and its rails' west ends gave the slice's worst drop (sign-off
  # run S13: VSS 1.05% at 52.3, 61.8 um); a pair between the strip's west
  # end and the regular pair feeds them. At 51.9 um, 1 um from the macros'
  # east edge, its via stacks crowded the routes to the macro pins (trial
  # R18: 14 router violations at x 50.7 to 51.9 um, against 2 in R15), so
  # the pair stands at the middle of the 4.2 um span, on an M5 track.
  variable end_straps {
    ilm_slice {53.436}
  }

  # Lookup bus on the slice's east edge, centred on the corridor where the
  # resolve logic sits, and the clock pin in its middle
  variable lookup_band  {16.0 76.0}
  variable clock_clear  1.0

  # --------------------------------------------------------------------------
  # Clock
  # --------------------------------------------------------------------------

  # Common target of the partition trees: mean register clock arrival at the
  # slow corner from the partition clock pin, in ps, and the tolerance on it
  variable partition_latency 360.0
  variable latency_tolerance 10.0

  # Delay of one balancing buffer (BUFx2) at the root of a gated branch at
  # the slow corner, ps
  variable balance_step 20.0
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Nearest track at or above a coordinate
proc ::plan::snap {value {pitch 0.048} {offset 0.012}} {
  set index [expr {int(ceil(($value - $offset) / $pitch - 1e-6))}]
  return [expr {round(($offset + $index * $pitch) * 1000) / 1000.0}]
}

proc ::plan::bits {name width} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Fields of the lookup bus, in edge order from north to south
proc ::plan::lookup_names {prefix} {
  set names [list ${prefix}_valid ${prefix}_bind_valid]
  foreach {field width} {
    kind 2 depth 4 strip 4 next_hop 16 handle 32 flags 8
    bind_index 8 ttl 8 tc 3 stack 256
  } {
    lappend names {*}[bits ${prefix}_$field $width]
  }
  return $names
}

proc ::plan::result_names {prefix} {
  set names [list ${prefix}_valid]
  foreach {field width} {
    kind 2 depth 4 strip 4 next_hop 16 flags 8 handle 32 stack 256
  } {
    lappend names {*}[bits ${prefix}_$field $width]
  }
  return $names
}

# Heights of the lookup pins on the slice's east edge, in slice coordinates.
# The expansion partition places its lookup inputs at the same heights, so
# every crossing wire runs straight over the channel.
proc ::plan::lookup_heights {} {
  variable lookup_band
  variable clock_clear
  variable pitch

  set clock [clock_height]
  set tracks {}
  lassign $lookup_band low high
  for {set y [snap $low]} {$y <= $high} {set y [expr {round(($y + $pitch) * 1000) / 1000.0}]} {
    if {abs($y - $clock) > $clock_clear} {
      lappend tracks $y
    }
  }
  set count [llength [lookup_names lkp]]
  return [lreverse [spread $tracks $count]]
}

proc ::plan::clock_height {} {
  variable slice_height
  return [snap [expr {$slice_height / 2.0}]]
}

# Tracks midway between the lookup pins of a lane, for its results on the
# same edge
proc ::plan::result_heights {} {
  variable pitch
  set lookup [lsort -real [lookup_heights]]
  set tracks {}
  foreach low [lrange $lookup 0 end-1] high [lrange $lookup 1 end] {
    set middle [snap [expr {($low + $high) / 2.0 - $pitch / 2.0}]]
    if {$middle > $low && $middle < $high} {
      lappend tracks $middle
    }
  }
  set count [llength [result_names res]]
  return [lreverse [spread $tracks $count]]
}

# Evenly spaced picks from a sorted list of tracks
proc ::plan::spread {tracks count} {
  set available [llength $tracks]
  if {$count > $available} {
    utl::error FLW 910 "$count pins need more than the $available free tracks"
  }
  set picks {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picks [lindex $tracks [expr {int(($i + 0.5) * $available / $count)}]]
  }
  return $picks
}

# Centres of the first straps of the further pairs of the level being built
proc ::plan::level_end_straps {} {
  variable end_straps
  set design [expr {[info exists ::env(DESIGN_NAME)] ? $::env(DESIGN_NAME) : ""}]
  if {[dict exists $end_straps $design]} {
    return [dict get $end_straps $design]
  }
  return {}
}

# Free M5 tracks between two x coordinates, clear of the partition straps
proc ::plan::free_columns {low high {straps 1}} {
  variable pitch
  variable offset
  variable strap_width
  variable strap_spacing
  variable strap_pitch
  variable strap_offset

  # The grid counts the strap offset from the core's corner to the first
  # strap's centre
  set clearance 0.05
  set pair  [expr {2 * $strap_width + $strap_spacing}]
  set start [expr {[lindex $::env(CORE_AREA) 0] + $strap_offset - $strap_width / 2.0}]
  set extra [level_end_straps]
  set columns {}
  for {set x [snap $low]} {$x <= $high} {set x [expr {round(($x + $pitch) * 1000) / 1000.0}]} {
    if {$straps} {
      set phase [expr {fmod($x - $start + $clearance + 100 * $strap_pitch, $strap_pitch)}]
      if {$phase < $pair + 2 * $clearance} {
        continue
      }
      set clear 1
      foreach centre $extra {
        set left [expr {$centre - $strap_width / 2.0}]
        if {$x > $left - $clearance && $x < $left + $pair + $clearance} {
          set clear 0
        }
      }
      if {!$clear} {
        continue
      }
    }
    lappend columns $x
  }
  return $columns
}

proc ::plan::m3_columns {low high} {
  variable m3_pitch
  variable m3_offset
  set columns {}
  for {set x [snap $low $m3_pitch $m3_offset]} {$x <= $high} {set x [expr {round(($x + $m3_pitch) * 1000) / 1000.0}]} {
    lappend columns $x
  }
  return $columns
}
