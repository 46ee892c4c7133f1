# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

# SDFH has only QN, so every flop of a chain inverts the data it shifts.

set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set band       [expr {4 * 270 * $micron / 1000}]
set max_length 1000

# The level's own chains take the lowest scan_in and scan_out bits
set chains $::env(ILM_SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[$block findBTerm "scan_in\[$chain\]"] eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    utl::error FLW 930 "No scan_in or scan_out port for chain $chain"
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Serpentine over bands of rows, running south (descending) or north
proc serpentine {flops band descending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $key]
  }
  set order [expr {$descending ? "-decreasing" : "-increasing"}]
  return [lmap flop [lsort -integer $order -index 1 [lsort -integer -index 2 $keyed]] { lindex $flop 0 }]
}

# Where the level's scan pins are, the chain ends go. For the west edge the
# plane is turned a quarter, so that chains become bands that run east and
# back. For pins at mid-height each chain keeps to one half of the level,
# so that its ends lie on the middle rows and no hop crosses a macro row.
set west   [expr {$::env(ILM_SCAN_ENDS) eq "west"}]
set middle [expr {$::env(ILM_SCAN_ENDS) eq "middle"}]
set half_height [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$west} {
    lappend flops [list $inst $y [expr {-$x}] 0]
  } else {
    lappend flops [list $inst $x $y [expr {$middle && $y >= $half_height}]]
  }
}
set flops [lsort -integer -index 3 [lsort -integer -index 1 $flops]]

set count  [llength $flops]
set length [expr {($count + $chains - 1) / $chains}]
if {$length > $max_length} {
  utl::error FLW 931 "$count scan flops need chains of $length, over $max_length"
}

# Each chain takes a column of the level, runs away from its ends in the
# column's west half and back in its east half. The ends lie at the north
# edge, or at mid-height for a chain in either half.
proc walk {flops band outward} {
  set half [expr {[llength $flops] / 2}]
  set inward [expr {!$outward}]
  return [concat \
    [serpentine [lrange $flops 0 [expr {$half - 1}]] $band $outward] \
    [serpentine [lrange $flops $half end] $band $inward]]
}

set columns {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set south {}
  set north {}
  foreach flop $column {
    if {[lindex $flop 3]} {
      lappend north $flop
    } else {
      lappend south $flop
    }
  }
  lappend columns [concat [walk $south $band 1] [walk $north $band 0]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# The RTL ties scan_out low; its tie cell goes once the port has a driver
proc reconnect_output {block name net} {
  set port [$block findBTerm $name]
  set old  [$port getNet]
  $port disconnect
  $port connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$old getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $old
}

# Port buffering ran before the chains existed, when scan_in was open and
# scan_out tied, so each chain's ports get a buffer of their own here, at
# the port; placement legalizes it
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$port_buffer eq "NULL"} {
  utl::error FLW 939 "No BUFx2_ASAP7_75t_R for the scan ports"
}

proc place_at_port {inst port} {
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    return
  }
  set box [[lindex $pins 0] getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# A buffer between scan_in and the chain, then two of the kit's delay
# cells: returns the net that feeds the chain. A scan input may arrive 33 ps
# before the capturing clock's mean at FF (specification, section 13.3).
# Through a buffer alone the first SI pin missed hold by 13.5 ps at
# sign-off (run S11), and hold repair left those pins (RSZ-0064, trial SE3).
set ::scan_delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$::scan_delay eq "NULL"} {
  utl::error FLW 938 "No HB4xp67_ASAP7_75t_R for the scan inputs"
}

proc buffered_input {block master name} {
  set port [$block findBTerm $name]
  set net [port_net $block $name]
  set stem "scan_port_buffer_[string map {[ _ ] {}} $name]"
  foreach {suffix cell} [list "" $master _delay0 $::scan_delay _delay1 $::scan_delay] {
    set buffer [odb::dbInst_create $block $cell $stem$suffix]
    set inner [odb::dbNet_create $block "[$buffer getName]_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    place_at_port $buffer $port
    set net $inner
  }
  return $net
}

# A buffer between the chain's last output and scan_out
proc buffered_output {block master name net} {
  set port [$block findBTerm $name]
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_[string map {[ _ ] {}} $name]"]
  set outer [odb::dbNet_create $block "[$buffer getName]_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  reconnect_output $block $name $outer
  place_at_port $buffer $port
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $columns $chain]

  # A chain must not end on a synchronizer's first stage
  if {[string match *u_sync.stage1* [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  set net [buffered_input $block $port_buffer "scan_in\[$chain\]"]
  # The delay cells stand at the chain's first register, so that the port
  # buffer drives the long wire (flow/scripts/scan_delays.tcl)
  foreach suffix {_delay0 _delay1} {
    [$block findInst "scan_port_buffer_scan_in_$chain$suffix"] setLocation {*}[[lindex $members 0] getLocation]
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [output_net $block $flop]
  }
  buffered_output $block $port_buffer "scan_out\[$chain\]" $net
  utl::info FLW 932 "Chain $chain: [llength $members] flops"
}
