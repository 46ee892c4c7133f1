# ============================================================================
# pins.tcl : pins on their edges and tracks, by level
# ============================================================================

source $::env(FLOW_SCRIPTS)/plan.tcl

namespace eval ::pins {}

# ----------------------------------------------------------------------------
# Placing
# ----------------------------------------------------------------------------

# One pin on an edge of the die, given its track coordinate along that edge
proc ::pins::place {name edge coordinate {layer ""}} {
  set block  [ord::get_db_block]
  set die    [$block getDieArea]
  set width  [expr {[$die xMax] / 1000.0}]
  set height [expr {[$die yMax] / 1000.0}]
  set half   [expr {$::plan::pin_length / 2.0}]
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 911 "No port $name to place"
  }

  switch $edge {
    north { set location [list $coordinate [expr {$height - $half}]] }
    south { set location [list $coordinate $half] }
    east  { set location [list [expr {$width - $half}] $coordinate] }
    west  { set location [list $half $coordinate] }
  }
  if {$layer eq ""} {
    set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  }
  if {$edge in {north south}} {
    set size [list [expr {$layer eq "M3" ? 0.018 : 0.024}] $::plan::pin_length]
  } else {
    set size [list $::plan::pin_length 0.024]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

proc ::pins::place_all {names edge coordinates {layers {}}} {
  foreach name $names coordinate $coordinates layer $layers {
    place $name $edge $coordinate $layer
  }
}

# M4 tracks on a vertical edge between two heights
proc ::pins::rows {low high count} {
  set tracks {}
  for {set y [::plan::snap $low]} {$y <= $high} {set y [expr {round(($y + $::plan::pitch) * 1000) / 1000.0}]} {
    lappend tracks $y
  }
  return [::plan::spread $tracks $count]
}

# ----------------------------------------------------------------------------
# Lookup slice
# ----------------------------------------------------------------------------

proc ::pins::ilm_slice {} {
  set width $::plan::slice_width

  set headers [concat hdr_valid hdr_command \
    [::plan::bits hdr_depth 4] [::plan::bits hdr_handle 32] [::plan::bits hdr_stack 256]]
  set service [concat rst_n scan_en [::plan::bits scan_in 4] [::plan::bits scan_out 4]]

  place_all $headers north [::plan::spread [::plan::free_columns 1.0 [expr {$width - 8.0}]] [llength $headers]]
  place_all $service north [::plan::spread [::plan::free_columns [expr {$width - 7.0}] [expr {$width - 1.0}]] [llength $service]]

  place_all [::plan::lookup_names lkp] east [::plan::lookup_heights]
  place clk east [::plan::clock_height]
}

# ----------------------------------------------------------------------------
# Expansion partition
# ----------------------------------------------------------------------------

proc ::pins::ilm_expansion {} {
  set width  $::plan::expansion_width
  set height $::plan::expansion_height
  set origin [lindex [dict get $::plan::partitions u_expansion] 1]

  # Lookup inputs level with the pins of the slice that drives them
  dict for {lane placement} $::plan::lanes {
    lassign $placement slice edge
    set lift [expr {[lindex [dict get $::plan::partitions $slice] 1] - $origin}]
    set heights {}
    foreach y [::plan::lookup_heights] {
      lappend heights [expr {round(($y + $lift) * 1000) / 1000.0}]
    }
    place_all [::plan::lookup_names lkp$lane] $edge $heights
  }
  place clk west [::plan::snap [expr {$height / 2.0}]]

  # Results leave on the lane's own edge, between its lookup pins, and the
  # top carries them to its south strip on M6 and M7 over the slices. On the
  # south edge they would all have to cross the partition's lower half.
  dict for {lane placement} $::plan::lanes {
    lassign $placement slice edge
    set lift [expr {[lindex [dict get $::plan::partitions $slice] 1] - $origin}]
    set heights {}
    foreach y [::plan::result_heights] {
      lappend heights [expr {round(($y + $lift) * 1000) / 1000.0}]
    }
    place_all [::plan::result_names res$lane] $edge $heights
  }

  # Service pins face the row channel, where the top's scan and reset ports
  # are, on either side of the clock pin
  set service [concat rst_n scan_en [::plan::bits scan_in 12] [::plan::bits scan_out 12]]
  set low  [expr {[lindex [dict get $::plan::partitions u_slice1] 1] + $::plan::slice_height - $origin + 0.5}]
  set high [expr {[lindex [dict get $::plan::partitions u_slice0] 1] - $origin - 0.5}]
  set clock [::plan::snap [expr {$height / 2.0}]]
  set tracks {}
  for {set y [::plan::snap $low]} {$y <= $high} {set y [expr {round(($y + $::plan::pitch) * 1000) / 1000.0}]} {
    if {abs($y - $clock) > $::plan::clock_clear} {
      lappend tracks $y
    }
  }
  place_all $service west [::plan::spread $tracks [llength $service]]
}

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

# The west edge is open only in the channel between the slice rows
proc ::pins::pilica_ilm {} {
  set width $::plan::die_width

  set north [dict create]
  set south {}
  foreach group {0 1 2 3} {
    dict set north $group [list hdr${group}_valid hdr${group}_ready {*}[::plan::bits hdr${group}_depth 4] \
      {*}[::plan::bits hdr${group}_handle 32] {*}[::plan::bits hdr${group}_stack 256]]
  }
  foreach group {0 1 desc 2 3} {
    if {$group eq "desc"} {
      lappend south desc_out_valid {*}[::plan::bits desc_out_data 512]
    } else {
      lappend south {*}[::plan::result_names res$group]
    }
  }

  # Each pair of lanes enters over the column of slices that it feeds, and
  # the descriptor bus over the expansion partition. The east column is
  # mirrored, so lanes 2 and 3 take their fields in the mirrored order and
  # no header wire crosses another of its lane.
  set west_end   [expr {[lindex [dict get $::plan::partitions u_slice0] 0] + $::plan::slice_width}]
  set east_start [lindex [dict get $::plan::partitions u_slice2] 0]
  set west_lanes [concat [dict get $north 0] [dict get $north 1]]
  set east_lanes [concat [lreverse [dict get $north 2]] [lreverse [dict get $north 3]]]
  set bus [list desc_in_valid {*}[::plan::bits desc_in_data 512]]
  place_all $west_lanes north [::plan::spread [::plan::free_columns 1.0 [expr {$west_end - 0.5}]] [llength $west_lanes]]
  place_all $bus north [::plan::spread [::plan::free_columns [expr {$west_end + 0.5}] [expr {$east_start - 0.5}]] [llength $bus]]
  place_all $east_lanes north [::plan::spread [::plan::free_columns [expr {$east_start + 0.5}] [expr {$width - 1.0}]] [llength $east_lanes]]
  place_all $south south [::plan::spread [::plan::free_columns 1.0 [expr {$width - 1.0}]] [llength $south]]

  set lower_slice [dict get $::plan::partitions u_slice1]
  set upper_slice [dict get $::plan::partitions u_slice0]
  set low  [expr {[lindex $lower_slice 1] + $::plan::slice_height + 0.5}]
  set high [expr {[lindex $upper_slice 1] - 0.5}]
  set west [concat rst_n scan_en [::plan::bits scan_in 34] clk [::plan::bits scan_out 34]]
  place_all $west west [rows $low $high [llength $west]]
}

::pins::$::env(DESIGN_NAME)
