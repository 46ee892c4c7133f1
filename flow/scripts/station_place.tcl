# ============================================================================
# station_place.tcl : descriptor stages back into their stations' strips
# ============================================================================

# The global placer spreads descriptor stages 2 and 3 along the vertical
# channels from strip to strip (trial TP2: stage 3 from y 1.4 to 260.0 um),
# where one local tree then clocks registers 260 um apart and spreads their
# arrivals over 83 ps. Stages 1 and 2 belong to the north station and 3 and
# 4 to the south station, with the bus between them on M7 over the
# expansion partition. Each stage's cells go back into their station's
# strip.
#
# Left at their own x (run R17), the south stages reached the feet of the
# vertical channels (x 67 to 150 um), where the result stacks of lanes 1 and
# 2 come down to the south strip, and the global route overflowed on 2,984
# edges there (trial TP5, with the stages where the placer put them: 143).
# Each station's cells therefore keep their order in x but are drawn into
# the span of the station's descriptor pins, within the centre partition's
# columns less a margin, so that the channels' ends stay free.
source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set north_low  [expr {round(([lindex [dict get $::plan::partitions u_slice0] 1] + $::plan::slice_height + 0.5) * $dbu)}]
set south_high [expr {round(([lindex [dict get $::plan::partitions u_slice1] 1] - 0.5) * $dbu)}]
set core [$block getCoreArea]

# x window of a station: its descriptor pins' span within the centre
# partition's columns, less the margin
set margin [expr {round(2.0 * $dbu)}]
set centre_low  [expr {round([lindex [dict get $::plan::partitions u_expansion] 0] * $dbu) + $margin}]
set centre_high [expr {round(([lindex [dict get $::plan::partitions u_expansion] 0] + $::plan::expansion_width) * $dbu) - $margin}]
proc station_window {block pattern low high} {
  set xs {}
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      set box [$port getBBox]
      lappend xs [$box xMin] [$box xMax]
    }
  }
  if {![llength $xs]} {
    utl::error FLW 991 "No pins $pattern for the station window"
  }
  return [list [expr {max($low, [tcl::mathfunc::min {*}$xs])}] [expr {min($high, [tcl::mathfunc::max {*}$xs])}]]
}
set windows [dict create \
  north [station_window $block desc_in_data* $centre_low $centre_high] \
  south [station_window $block desc_out_data* $centre_low $centre_high]]

# Cells of each station and their span in x
set members {north {} south {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_north.u_desc_stage* $name]} {
    dict lappend members north $inst
  } elseif {[string match u_south.u_desc_stage* $name]} {
    dict lappend members south $inst
  }
}


dict for {station insts} $members {
  if {![llength $insts]} {
    continue
  }
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set low  [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  lassign [dict get $windows $station] window_low window_high
  set scale [expr {$high > $low ? double($window_high - $window_low) / ($high - $low) : 0.0}]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set height [$master getHeight]
    set x [expr {min(round($window_low + ($x - $low) * $scale), $window_high - [$master getWidth])}]
    if {$station eq "north" && $y < $north_low} {
      set y [expr {$north_low + ($north_low - $y) % ([$core yMax] - $north_low - $height)}]
    } elseif {$station eq "south" && $y + $height > $south_high} {
      set y [expr {[$core yMin] + ($y - $south_high) % ($south_high - [$core yMin] - $height)}]
    }
    $inst setLocation $x $y
  }
  utl::info FLW 990 [format "%s station: %d descriptor-stage cells drawn from x %.1f..%.1f into %.1f..%.1f um" \
    $station [llength $insts] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
    [expr {$window_low / double($dbu)}] [expr {$window_high / double($dbu)}]]
}
