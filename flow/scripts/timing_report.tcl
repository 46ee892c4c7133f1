# ============================================================================
# timing_report.tcl : placed timing, area and cell mix of a level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/utilization.tcl
load_design $::env(ILM_STAGE).odb $::env(ILM_STAGE).sdc
estimate_parasitics -placement

set report [open $::env(ILM_REPORT) w]

# ----------------------------------------------------------------------------
# Slack at the slow corner, ideal clocks
# ----------------------------------------------------------------------------

set slow      [sta::find_scene slow]
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
puts $report [format "%-24s %10.1f ps" "setup WNS (slow)" $setup_wns]
puts $report [format "%-24s %10.1f ps" "setup TNS (slow)" $setup_tns]

# ----------------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------------

lassign [ilm_utilization] cells free percent
set block [ord::get_db_block]
set count 0
set flops 0
set clock_gates 0
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  incr count
  if {[string match SDFH* $name]} { incr flops }
  if {[string match ICG* $name]} { incr clock_gates }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} { dict incr flavors $flavor }
}
puts $report [format "%-24s %10d" "cells (no taps, macros)" $count]
puts $report [format "%-24s %10d" "scan flops" $flops]
puts $report [format "%-24s %10d" "clock gates" $clock_gates]
puts $report [format "%-24s %10.1f um2" "cell area" $cells]
puts $report [format "%-24s %10.1f um2" "core less macros" $free]
puts $report [format "%-24s %10.1f %%" "utilization" $percent]
dict for {flavor number} $flavors {
  puts $report [format "%-24s %10.1f %%" "cells in ${flavor}VT" [expr {100.0 * $number / $count}]]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

close $report

report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $::env(ILM_REPORT)
report_checks -scenes slow -path_delay max -to [all_registers -data_pins] \
  -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $::env(ILM_REPORT)
report_checks -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 >> $::env(ILM_REPORT)

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

# The functional SDC differs from the flow's only in holding scan_en at 0
read_sdc constraints/$::env(DESIGN_NAME).func.sdc
set report [open $::env(ILM_REPORT) a]
puts $report ""
puts $report [format "%-24s %10.1f ps" "func setup WNS (slow)" \
  [sta::time_sta_ui [sta::worst_slack_scene $slow max]]]
puts $report [format "%-24s %10.1f ps" "func setup TNS (slow)" \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]]
close $report
report_checks -scenes slow -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $::env(ILM_REPORT)
