# ============================================================================
# station_place.tcl : descriptor stages back into their stations' strips
# ============================================================================

# The global placer spreads descriptor stages 2 and 3 along the vertical
# channels from strip to strip (trial TP2: stage 3 from y 1.4 to 260.0 um),
# where one local tree then clocks registers 260 um apart and spreads their
# arrivals over 83 ps. Stages 1 and 2 belong to the north station and 3 and
# 4 to the south station, with the bus between them on M7 over the
# expansion partition. Each stage's cells go back into their station's
# strip at their own x, and detailed placement spreads them over its rows.
source $::env(FLOW_SCRIPTS)/plan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set north_low  [expr {round(([lindex [dict get $::plan::partitions u_slice0] 1] + $::plan::slice_height + 0.5) * $dbu)}]
set south_high [expr {round(([lindex [dict get $::plan::partitions u_slice1] 1] - 0.5) * $dbu)}]
set core [$block getCoreArea]

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set north [string match u_north.u_desc_stage* $name]
  set south [string match u_south.u_desc_stage* $name]
  if {!$north && !$south} {
    continue
  }
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  if {$north && $y < $north_low} {
    set y [expr {$north_low + ($north_low - $y) % ([$core yMax] - $north_low - $height)}]
  } elseif {$south && $y + $height > $south_high} {
    set y [expr {[$core yMin] + ($y - $south_high) % ($south_high - [$core yMin] - $height)}]
  } else {
    continue
  }
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 990 "$moved descriptor-stage cells moved into their stations' strips"
