# ============================================================================
# utilization.tcl : standard-cell utilization of one level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] floorplan_lib.tcl]

if {[catch {
  lassign [open_level] level database block
  set figures [measure_utilization $block]
  lassign [judge_utilization $level $figures] problems summary
} message]} {
  puts "FAIL utilization: $message"
  exit 1
}

puts [format "utilization %s: %d cells counted (%s), excluded %d fill and decap, %d taps, %d endcaps" \
        $level [dict get $figures cells] [join $counted_classes " "] \
        [dict get $figures spacers] [dict get $figures taps] [dict get $figures endcaps]]

puts "utilization $level: $summary"

if {[llength $problems] > 0} {
  puts "FAIL utilization $level [file tail $database]: [join $problems {; }]"
  exit 1
}
puts "PASS utilization $level [file tail $database]: $summary"
