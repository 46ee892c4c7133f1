# ============================================================================
# unique_net_names.tcl : nets that share a name with an instance
# ============================================================================

# A Verilog netlist cannot hold a net and a cell of one name, so Yosys stops
# on the final netlist. The H-tree of runs up to G6 named each buffer's
# output net after the buffer. Such nets are renamed in the filled database,
# ahead of the final report, which writes the netlist, DEF and SPEF again.
set database $::env(RESULTS_DIR)/6_1_fill.odb
read_db $database
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net eq "NULL"} {
    continue
  }
  set name [$net getName]
  set prefix [expr {[$net getSigType] eq "CLOCK" ? "clknet_" : "net_"}]
  if {[$block findNet $prefix$name] ne "NULL"} {
    error "cannot rename $name: $prefix$name exists"
  }
  $net rename $prefix$name
  puts "renamed $name to $prefix$name"
  incr renamed
}

if {$renamed > 0} {
  write_db $database
}
puts "unique_net_names: $renamed nets renamed in [file tail $database]"
