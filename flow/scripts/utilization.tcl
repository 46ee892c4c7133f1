# ============================================================================
# utilization.tcl : cell area over the core less the macros
# ============================================================================

# Placed standard-cell area, fill, decap and taps excluded, over the core area
# less the macro outlines. Sign-off's utilisation_pct counts the macros too.
proc ilm_utilization {} {
  set block   [ord::get_db_block]
  set core    [$block getCoreArea]
  set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells   0.0
  set macros  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * double([$master getHeight]) / $micron2}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]
              && ![string match DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set free [expr {[$core dx] * double([$core dy]) / $micron2 - $macros}]
  return [list $cells $free [expr {100.0 * $cells / $free}]]
}
