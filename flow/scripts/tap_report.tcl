# ============================================================================
# tap_report.tcl : H-tree tap report of the routed top
# ============================================================================

# The tree stage's report (htree_taps.rpt) reads wires estimated from
# placement. This one reads the routed top with its extracted parasitics at
# each corner and the partitions' routed views, and writes
# htree_taps_routed.csv and htree_taps_routed.rpt beside it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_SCRIPTS)/htree.tcl
source $::env(FLOW_SCRIPTS)/plan.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ILM_FLOW_SDC)
set_propagated_clock [all_clocks]

set csv  $::env(REPORTS_DIR)/htree_taps_routed.csv
set text $::env(REPORTS_DIR)/htree_taps_routed.rpt
set found [::htree::write_reports $csv $text $::plan::partition_latency]

# Insertion from the clk port to the registers behind each partition tap,
# counted with the latency that the tap assumes of its partition: the
# partitions' common target at the slow corner, and the routed view's
# clock-to-register latency is not in the top's netlist
set stream [open $text a]
puts $stream ""
puts $stream [format "Partition taps: the tree assumes each partition's latency of %.1f ps at slow from its clock pin (common target, specification, section 11); insertion to the partition's registers is the tap arrival plus that latency" \
  $::plan::partition_latency]
puts $stream ""
puts $stream [format "%-36s %12s %14s" tap "slow, ps" "insertion, ps"]
dict for {tap entry} $found {
  if {[dict get $entry kind] ne "partition"} {
    continue
  }
  set at [dict get $entry arrival slow]
  puts $stream [format "%-36s %12.1f %14.1f" $tap $at [expr {$at + $::plan::partition_latency}]]
}
close $stream
utl::info FLW 946 "Routed tap report written to $text"
