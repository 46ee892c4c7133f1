# ============================================================================
# row_density.tcl : cell area over row area in a band of x of one database
# ============================================================================

# A measurement, not a check: prints the standard-cell area (fill, decap
# and tap cells apart) of the cells whose centre lies in x0 <= x < x1, over
# the area of the rows in that band. Usage:
#   ILM_DATABASE=DB ILM_X0=um ILM_X1=um openroad -exit -no_init scripts/row_density.tcl
if {[catch {
  read_db $::env(ILM_DATABASE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round($::env(ILM_X0) * $dbu)}]
  set x1 [expr {round($::env(ILM_X1) * $dbu)}]
  set cells 0.0
  set other 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < $x0 || $centre >= $x1} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[regexp {FILL|DECAP|TAPCELL} [$master getName]]} {
      set other [expr {$other + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set low  [expr {max([$box xMin], $x0)}]
    set high [expr {min([$box xMax], $x1)}]
    if {$high > $low} {
      set rows [expr {$rows + double($high - $low) * ([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
    }
  }
  if {$rows <= 0} {
    error "no rows between x $::env(ILM_X0) and $::env(ILM_X1) um"
  }
} message]} {
  puts "FAIL row density: $message"
  exit 1
}
puts [format "row density x %.3f..%.3f um: cells %.1f um2, fill, decap and taps %.1f um2, rows %.1f um2, cells over rows %.1f%%" \
  $::env(ILM_X0) $::env(ILM_X1) $cells $other $rows [expr {100.0 * $cells / $rows}]]
