# ============================================================================
# top_ir_network.tcl : the top's supply network, for the spread-current drop
# ============================================================================

# The drop analysis of the top treats each partition as one cell, whose
# current enters its M5 pins only where they cross the partition's middle
# row (the 1 mOhm links of the partition's terminal in the analyzer's
# network). This script runs the analyzer with the partitions drawing
# nothing and writes the top's network, the cells' powers and the partition
# outlines, so that scripts/top_ir.py can spread each partition's current
# over the points where its M5 pins meet the top's M6 straps.
#
# Environment: ILM_DATABASE (the routed top), ILM_NET (VDD or VSS),
# ILM_BUMPS (the feed points, one "NET x y" line each), ILM_TOP_MW (the
# power of the top's own cells, spread by cell area), ILM_OUT (output stem).
# Sheet resistances are the platform's per-micron values at each layer's
# minimum width; the platform gives M8 and M9 none, and they take M7's.

foreach name {ILM_DATABASE ILM_NET ILM_BUMPS ILM_TOP_MW ILM_OUT} {
  if {![info exists ::env($name)]} {
    error "top_ir_network.tcl: $name is not set"
  }
}
read_db $::env(ILM_DATABASE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set unit  [$block getDbUnitsPerMicron]
set name  $::env(ILM_NET)
set net   [$block findNet $name]
if {$net eq "NULL"} {
  error "top_ir_network.tcl: no net $name"
}

foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38
                      M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# Top cells draw the top's own power by area; partitions draw nothing here
set area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend cells $inst $cell_area
  set area [expr {$area + $cell_area}]
}
set channel [open $::env(ILM_OUT).power w]
foreach {inst cell_area} $cells {
  set watts [expr {$::env(ILM_TOP_MW) * 1e-3 * $cell_area / $area}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  puts $channel "[$inst getName] $watts"
}
close $channel

# Partition outlines and the feed points for the solver
set channel [open $::env(ILM_OUT).partitions w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $channel

# The net's pins become plain wires, and the feed points its only pin
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ilm_feed]
}
set pin [odb::dbBPin_create $port]
set feeds 0
set channel [open $::env(ILM_BUMPS)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] != 3 || [lindex $line 0] ne $name} {
    continue
  }
  lassign $line - x y
  set half [expr {int(0.8 * $unit)}]
  set cx [expr {int(round($x * $unit))}]
  set cy [expr {int(round($y * $unit))}]
  odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $half}] [expr {$cy - $half}] \
    [expr {$cx + $half}] [expr {$cy + $half}]
  incr feeds
}
close $channel
if {$feeds == 0} {
  error "top_ir_network.tcl: no feed points of $name in $::env(ILM_BUMPS)"
}
$pin setPlacementStatus FIRM
puts "feed points: $feeds, top cells: [expr {[llength $cells] / 2}], dbu: $unit"

analyze_power_grid -net $name -voltage_file $::env(ILM_OUT).cells.csv

# write_pg_spice of this OpenROAD stops with map::at part way through the
# sinks. Only its resistive network is used: the solver places each cell's
# current at the node where the analyzer reports the cell's voltage, and
# checks that it reproduces the analyzer's drops before it adds the
# partitions.
if {[catch {write_pg_spice -net $name $::env(ILM_OUT).sp} message]} {
  puts "write_pg_spice stopped: $message"
}
