# ============================================================================
# scan_swap.tcl : replace every flip-flop by its scan twin
# ============================================================================

# The kit has no working scan_replace, so the swap is done in the database.
# DFFHQN and SDFH share the clock, D and QN pins; SE goes to scan_en and SI
# stays open until the chains are stitched after global placement.

set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DH|DL)} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    utl::error FLW 901 "No scan twin for [$inst getName] ($master_name)"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]

  set name        [$inst getName]
  set location    [$inst getLocation]
  set orientation [$inst getOrient]
  set status      [$inst getPlacementStatus]
  set nets        {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orientation
  $scan_flop setPlacementStatus $status
  incr swapped
}

utl::info FLW 902 "Swapped $swapped flip-flops for scan flip-flops"
