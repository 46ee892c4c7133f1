# ============================================================================
# relink_views.tcl : a routed top read again on the partitions' current LEF
# ============================================================================

# A database keeps the LEF of every master that it was built with. When a
# partition is laid out again after the top took its views, and its pins
# differ only inside its outline, the top's placement and wires still hold,
# but its database keeps the old abstract, and the sign-off's macros check
# compares that with the partition's new LEF (S48: the slice's pin VSS, one
# strap of R31 starting 14 nm higher than in R30's tree view). This stage
# writes the routed database as DEF (ILM_RELINK_STEP = export), then builds
# a new database from the technology, the cells' LEF and the partitions'
# current LEF (ADDITIONAL_LEFS) and reads the DEF into it (ILM_RELINK_STEP
# = import). The import fails unless the partitions' outlines and pin names
# are those of the old masters and every instance, net and routed net came
# through; do-not-touch flags, which DEF does not carry, are set again.
# ILM_RELINK_DB names the database (default 5_2_route.odb); the old one is
# kept as NAME_before_relink.odb.
source $::env(SCRIPTS_DIR)/load.tcl
set name [expr {[info exists ::env(ILM_RELINK_DB)] ? $::env(ILM_RELINK_DB) : "5_2_route.odb"}]
set stem [file rootname $name]
set def $::env(OBJECTS_DIR)/${stem}_relink.def
set facts $::env(OBJECTS_DIR)/${stem}_relink.facts

# Counts that must come through the DEF unchanged, and the partitions'
# masters as the old database has them
proc relink_facts {block} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
      dict set masters [$master getName] [list [$master getWidth] [$master getHeight] $pins]
    }
  }
  return [dict create \
    insts [llength [$block getInsts]] \
    nets [llength [$block getNets]] \
    bterms [llength [$block getBTerms]] \
    routed $routed \
    masters $masters]
}

set step $::env(ILM_RELINK_STEP)
if {$step eq "export"} {
  read_db $::env(RESULTS_DIR)/$name
  set block [ord::get_db_block]
  write_def $def
  set held_insts [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]}}]
  set held_nets [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? [$net getName] : [continue]}}]
  set stream [open $facts w]
  puts $stream [list [relink_facts $block] $held_insts $held_nets]
  close $stream
  utl::info FLW 1060 "$name written as DEF: [llength $held_insts] do-not-touch instances, [llength $held_nets] nets"
} elseif {$step eq "import"} {
  set stream [open $facts]
  lassign [read $stream] before held_insts held_nets
  close $stream
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def
  set block [ord::get_db_block]
  foreach inst_name $held_insts {
    [$block findInst $inst_name] setDoNotTouch 1
  }
  foreach net_name $held_nets {
    [$block findNet $net_name] setDoNotTouch 1
  }
  set after [relink_facts $block]
  set faults 0
  foreach key {insts nets bterms routed masters} {
    if {[dict get $before $key] ne [dict get $after $key]} {
      utl::warn FLW 1061 "$key differs after the import: [string range [dict get $before $key] 0 300] against [string range [dict get $after $key] 0 300]"
      incr faults
    }
  }
  if {$faults} {
    utl::error FLW 1062 "The routed top does not come through the current LEF unchanged: the database stays as it was"
  }
  file copy -force $::env(RESULTS_DIR)/$name $::env(RESULTS_DIR)/${stem}_before_relink.odb
  orfs_write_db $::env(RESULTS_DIR)/$name
  utl::info FLW 1063 "$name read again on the current LEF: [dict get $after insts] instances, [dict get $after routed] routed nets"
} else {
  utl::error FLW 1064 "ILM_RELINK_STEP must be export or import, not $step"
}
