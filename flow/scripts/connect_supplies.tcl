# ============================================================================
# connect_supplies.tcl : supply pins left off the grid's nets
# ============================================================================

# global_connect passes over dont_touch instances, so the H-tree buffers of
# runs up to G6 kept open VDD and VSS pins. They are tied here in the filled
# database, ahead of the final report.
set database $::env(RESULTS_DIR)/6_1_fill.odb
read_db $database
set block [ord::get_db_block]

set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
dict for {type net} $supplies {
  if {$net eq "NULL"} {
    error "no $type net in [file tail $database]"
  }
}

set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supplies $type] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [dict get $supplies $type]
    $inst setDoNotTouch $held
    incr tied
  }
}

if {$tied > 0} {
  write_db $database
}
puts "connect_supplies: $tied supply pins tied in [file tail $database]"
