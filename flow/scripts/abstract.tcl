# ============================================================================
# abstract.tcl : LEF and one-corner Liberty of a routed partition
# ============================================================================

# One corner a session: with both loaded, the fast view would take the slow
# clock-to-output and hide hold at the top.
set corner $::env(ILM_CORNER)
set design $::env(DESIGN_NAME)
set folder $::env(ILM_ABSTRACT)
file mkdir $folder

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
set stage [expr {[info exists ::env(ILM_ABSTRACT_STAGE)] ? $::env(ILM_ABSTRACT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Without driving cells, which write_timing_model would fold into every arc.
# The clock is the built tree, so every arc from the clock pin holds the
# partition's own insertion delay. A view of the built tree (4_cts), for a
# top started while its partitions are in detailed routing, has the tree's
# latency with wires estimated from placement. A placed view has an ideal
# clock and estimated wires.
set ::abstract_view 1
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_sdc $::env(ILM_FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "4_cts"} {
  set ::clock_tree_built 1
  read_sdc $::env(ILM_FLOW_SDC)
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_sdc $::env(ILM_FLOW_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

set library $folder/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $library

# Outputs tied inside the partition become constants in the view as well, so
# that the top sees a constant where the flat netlist has a tie cell
set ties {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$port getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} $master -> level]} {
      dict set ties [$port getName] [expr {$level eq "HI" ? 1 : 0}]
    }
  }
}

set channel [open $library]
set text [read $channel]
close $channel
dict for {name value} $ties {
  set start [string first "pin(\"$name\")" $text]
  set anchor "direction : output;"
  set at [expr {[string first $anchor $text $start] + [string length $anchor]}]
  set text "[string range $text 0 [expr {$at - 1}]]\n      function : \"$value\";[string range $text $at end]"
}
set channel [open $library w]
puts -nonewline $channel $text
close $channel
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  # The bloated obstruction of each layer covers the
  # cells' occupied area, which differs between a view of the built tree
  # and the routed view (the slice's lower edge at y 0.247 um against 0.103
  # um, R26), so that a top built on the tree views failed the sign-off's
  # comparison with the final views on eleven layers (S45). It covers the
  # whole outline instead, the same at every stage.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  %g %g %g %g ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set channel [open $folder/$design.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set layer ""
  set obstruction 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
    } elseif {$obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]
              && $x1 - $x0 > 0.9 * $width && $y1 - $y0 > 0.9 * $height} {
      set line "$indent$outline"
      incr replaced
    }
    lappend out $line
  }
  set channel [open $folder/$design.lef w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  utl::info FLW 1048 "$replaced bloated obstructions set to the outline"
}
