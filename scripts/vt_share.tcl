# ============================================================================
# vt_share.tcl : threshold-flavour shares of one level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] floorplan_lib.tcl]

set limit [expr {[info exists env(ILM_SLVT_LIMIT_PCT)] ? $env(ILM_SLVT_LIMIT_PCT) : 32.0}]
if {![info exists env(ILM_DATABASE)] && [info exists env(ILM_LEVEL)]} {
  set stage [expr {[info exists env(ILM_STAGE)] ? $env(ILM_STAGE) : "6_final"}]
  set env(ILM_DATABASE) $project_root/build/flow/$env(ILM_LEVEL)/results/asap7/$env(ILM_LEVEL)/base/$stage.odb
}

if {[catch {
  lassign [open_level] level database block

  # Standard cells by flavour, taps, fill and decap aside
  set counts [dict create L 0 R 0 SL 0]
  set other 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni $counted_classes} {
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      incr other
      continue
    }
    dict incr counts $flavour
  }
  set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$cells == 0} {
    error "no standard cell of a known flavour in [file tail $database]"
  }
} message]} {
  puts "FAIL vt share: $message"
  exit 1
}

set shares {}
foreach {flavour label} {L LVT R RVT SL SLVT} {
  lappend shares [format "%s %.1f%%" $label [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
set summary [format "%s of %d cells (%d cells of no flavour left out)" [join $shares ", "] $cells $other]

if {$slvt > $limit} {
  puts [format "FAIL vt share %s %s: SLVT %.1f%% over %.1f%%; %s" $level [file tail $database] $slvt $limit $summary]
  exit 1
}
puts [format "PASS vt share %s %s: SLVT %.1f%% (limit %.1f%%); %s" $level [file tail $database] $slvt $limit $summary]
