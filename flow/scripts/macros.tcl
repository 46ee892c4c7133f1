# ============================================================================
# macros.tcl : table macros and partitions at their planned places
# ============================================================================

source $::env(FLOW_SCRIPTS)/plan.tcl

switch $::env(DESIGN_NAME) {
  ilm_slice     { set placements $::plan::slice_macros }
  ilm_expansion { set placements $::plan::expansion_macros }
  pilica_ilm    { set placements $::plan::partitions }
}

set block [ord::get_db_block]
dict for {name placement} $placements {
  lassign $placement x y orientation
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 920 "No macro $name to place"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Every block must have a planned place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $placements [$inst getName]]} {
    utl::error FLW 921 "Macro [$inst getName] has no planned place"
  }
}
