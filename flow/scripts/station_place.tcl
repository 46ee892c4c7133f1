# ============================================================================
# station_place.tcl : descriptor stages to their stations
# ============================================================================

# The global placer spreads the descriptor stages along the vertical
# channels from strip to strip (trial TP2: stage 3 from y 1.4 to 260.0 um),
# where one local tree then clocks registers 260 um apart and spreads their
# arrivals over 83 ps (trial TP5: 92.5 ps on the centre tap). Each stage
# therefore goes to one station after global placement, and detailed
# placement spreads it over the rows there:
#
# - stages 1 and 2 into the north strip, each cell at its own x;
# - stage 3 into the west channel, in bit order over its whole height, so
#   that the bus turns west over the centre partition on M6 at every
#   height. Held to 70 um at the channel's middle (trial TP7), its 1,024
#   wires overflowed M6 there on 12,111 edges after five rounds of the
#   global router; spread over the channel they take about 4.4 of M6's
#   12.5 tracks a micrometre;
# - stage 4 into the south strip, its cells in their order in x drawn into
#   the span of the descriptor output pins.
#
# With stages 3 and 4 both in the south strip at their own x (run R17), the
# strip and the channels' feet, where the result stacks of lanes 1 and 2
# come down, overflowed on 2,984 edges at global route; left where the
# placer put them (trial TP5), 143. Spread over the whole channel (trial
# TP9), stage 3 overflowed the horizontal tracks over the centre partition
# on 12,668 edges after five router rounds as well: there only M6 runs
# east-west, at about 5 tracks a micrometre. The flow therefore runs this
# script only for trials (global_place_post.tcl).
source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc station_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# North and south strips
set north_low  [station_dbu [expr {[lindex [dict get $::plan::partitions u_slice0] 1] + $::plan::slice_height + 0.5}]]
set south_high [station_dbu [expr {[lindex [dict get $::plan::partitions u_slice1] 1] - 0.5}]]

# West channel between the west column and the centre partition, over the
# height of the partitions
set channel_low  [station_dbu [expr {[lindex [dict get $::plan::partitions u_slice1] 0] + $::plan::slice_width + 0.5}]]
set channel_high [station_dbu [expr {[lindex [dict get $::plan::partitions u_expansion] 0] - 0.5}]]
set channel_bottom [station_dbu [expr {[lindex [dict get $::plan::partitions u_slice1] 1] + 0.5}]]
set channel_top    [station_dbu [expr {[lindex [dict get $::plan::partitions u_slice0] 1] + $::plan::slice_height - 0.5}]]

# Span of the descriptor output pins
set xs {}
foreach port [$block getBTerms] {
  if {[string match desc_out_data* [$port getName]]} {
    lappend xs [[$port getBBox] xMin] [[$port getBBox] xMax]
  }
}
if {![llength $xs]} {
  utl::error FLW 991 "No descriptor output pins"
}
set south_window [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]

# Cells of each stage. ILM_STATION_STAGES names the stages to move.
set moved_stages $::env(ILM_STATION_STAGES)
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(north|south)\.u_desc_stage(\d)\.} [$inst getName] -> station stage] && $stage in $moved_stages} {
    dict lappend stages $stage $inst
  }
}

dict for {stage insts} $stages {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set low  [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set count [llength $insts]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    # Bit of the bus; the valid register and the clock gate take the middle
    set bit 256
    regexp {out_data\\?\[(\d+)\\?\]} [$inst getName] -> bit
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    switch $stage {
      1 - 2 {
        if {$y < $north_low} {
          set y [expr {$north_low + ($north_low - $y) % ([$core yMax] - $north_low - $height)}]
        }
      }
      3 {
        # In bit order along the channel's height, spread across its width
        set y [expr {$channel_bottom + round(($channel_top - $channel_bottom - $height) * $bit / 511.0)}]
        set x [expr {$channel_low + ($bit * 37 % 16) * ($channel_high - $channel_low - $width) / 15}]
      }
      4 {
        lassign $south_window window_low window_high
        set scale [expr {$high > $low ? double($window_high - $window_low) / ($high - $low) : 0.0}]
        set x [expr {min(round($window_low + ($x - $low) * $scale), $window_high - $width)}]
        if {$y + $height > $south_high} {
          set y [expr {[$core yMin] + ($y - $south_high) % ($south_high - [$core yMin] - $height)}]
        }
      }
    }
    $inst setLocation $x $y
  }
  utl::info FLW 990 [format "Descriptor stage %d: %d cells placed in its station" $stage $count]
}
