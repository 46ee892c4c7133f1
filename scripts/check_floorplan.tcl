# ============================================================================
# check_floorplan.tcl : floorplan and scan checks of one placed level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] floorplan_lib.tcl]

set example_limit 5

# Report lines of one check, listing a few offenders of each kind
proc finding {problems text offenders} {
  global example_limit
  upvar $problems list
  set count [llength $offenders]
  if {$count == 0} {
    return
  }
  set examples [join [lrange $offenders 0 [expr {$example_limit - 1}]] ", "]
  if {$count > $example_limit} {
    append examples ", ..."
  }
  lappend list "$count $text ($examples)"
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

proc check_utilization {level block settings} {
  set figures [measure_utilization $block]
  return [judge_utilization $level $figures]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The keep-out of a macro is its outline grown by the row halo of the flow
# (MACRO_ROWS_HALO_X and _Y) or by its own instance halo, whichever is wider.
proc check_keepouts {level block settings} {
  set problems {}
  set halo_x [to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
  set halo_y [to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]

  set keepouts {}
  foreach inst [$block getInsts] {
    if {![is_macro $inst] || ![$inst isPlaced]} {
      continue
    }
    lassign [inst_box $inst] x0 y0 x1 y1
    set left $halo_x
    set right $halo_x
    set bottom $halo_y
    set top $halo_y
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set left   [expr {max($left, [$halo xMin])}]
      set bottom [expr {max($bottom, [$halo yMin])}]
      set right  [expr {max($right, [$halo xMax])}]
      set top    [expr {max($top, [$halo yMax])}]
    }
    lappend keepouts [list [$inst getName] \
                        [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] \
                              [expr {$x1 + $right}] [expr {$y1 + $top}]]]
  }

  set rows_inside {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keepout $keepouts {
      if {[boxes_overlap $row_box [lindex $keepout 1]]} {
        lappend rows_inside "[$row getName] in [lindex $keepout 0]"
      }
    }
  }
  finding problems "rows inside a macro keep-out" $rows_inside

  set hard_blockages {}
  set soft_blockages 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
      incr soft_blockages
      continue
    }
    set box [$blockage getBBox]
    lappend hard_blockages [list "blockage [$blockage getId]" \
                              [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }

  set cells_inside {}
  set areas [concat $keepouts $hard_blockages]
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
      continue
    }
    set box [inst_box $inst]
    foreach area $areas {
      if {[boxes_overlap $box [lindex $area 1]]} {
        lappend cells_inside "[$inst getName] in [lindex $area 0]"
      }
    }
  }
  finding problems "standard cells inside a keep-out" $cells_inside

  set summary [format "%d macro keep-outs of %.3f x %.3f um, %d hard and %d partial blockages, no row or cell inside" \
                 [llength $keepouts] [microns $halo_x] [microns $halo_y] \
                 [llength $hard_blockages] $soft_blockages]
  return [list $problems $summary]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc layer_tracks {block layer} {
  global track_cache track_set
  set name [$layer getName]
  if {![info exists track_cache($name)]} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      set track_cache($name) {}
    } elseif {[$layer getDirection] eq "VERTICAL"} {
      set track_cache($name) [$grid getGridX]
    } else {
      set track_cache($name) [$grid getGridY]
    }
    foreach track $track_cache($name) {
      set track_set($name,$track) 1
    }
  }
  return $track_cache($name)
}

# A pin shape is on track when its centre line lies on a track of its layer
proc on_track {block layer x0 y0 x1 y1} {
  if {[llength [layer_tracks $block $layer]] == 0} {
    return 0
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set doubled [expr {$x0 + $x1}]
  } else {
    set doubled [expr {$y0 + $y1}]
  }
  if {$doubled % 2} {
    return 0
  }
  info exists ::track_set([$layer getName],[expr {$doubled / 2}])
}

proc pin_edges_of {die x0 y0 x1 y1} {
  lassign $die dx0 dy0 dx1 dy1
  set edges {}
  if {$y1 >= $dy1} { lappend edges north }
  if {$y0 <= $dy0} { lappend edges south }
  if {$x1 >= $dx1} { lappend edges east }
  if {$x0 <= $dx0} { lappend edges west }
  return $edges
}

proc check_pins {level block settings} {
  global pin_edges pin_order partitions

  set problems {}
  set die_rect [$block getDieArea]
  set die [list [$die_rect xMin] [$die_rect yMin] [$die_rect xMax] [$die_rect yMax]]
  set middle_y [expr {([$die_rect yMin] + [$die_rect yMax]) / 2.0}]
  set groups [dict get $pin_edges $level]

  set unplaced {}
  set off_edge {}
  set wrong_edge {}
  set wrong_half {}
  set off_track {}
  set positions {}
  set group_counts {}
  set checked 0

  set supplies 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      incr supplies
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      foreach box [$bpin getBoxes] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] == 0} {
      lappend unplaced $name
      continue
    }
    incr checked

    set rule {}
    foreach group $groups {
      if {[string match [lindex $group 0] $name]} {
        set rule $group
        dict incr group_counts [lindex $group 0]
        break
      }
    }

    foreach box $boxes {
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {![on_track $block $layer {*}$corners]} {
        lappend off_track "$name on [$layer getName]"
      }
    }

    set bbox [$bterm getBBox]
    set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set edges [pin_edges_of $die {*}$corners]
    if {[llength $edges] == 0} {
      lappend off_edge $name
      continue
    }
    dict set positions $name [expr {([$bbox xMin] + [$bbox xMax]) / 2.0}]
    if {$rule eq ""} {
      continue
    }
    lassign $rule pattern edge part
    if {$edge ni $edges} {
      lappend wrong_edge "$name on [join $edges /]"
      continue
    }
    set centre_y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0}]
    if {($part eq "north_half" && $centre_y < $middle_y) ||
        ($part eq "south_half" && $centre_y > $middle_y)} {
      lappend wrong_half "$name outside the $part"
    }
  }

  finding problems "ports without a placed pin" $unplaced
  finding problems "pins off the die edge" $off_edge
  finding problems "pins on the wrong edge" $wrong_edge
  finding problems "pins on the wrong part of their edge" $wrong_half
  finding problems "pin shapes off the tracks of their layer" $off_track
  foreach group $groups {
    if {![dict exists $group_counts [lindex $group 0]]} {
      lappend problems "no port matches [lindex $group 0]"
    }
  }

  # West-to-east order of the port groups
  if {[dict exists $pin_order $level]} {
    dict for {edge sequence} [dict get $pin_order $level] {
      set previous_east {}
      set previous_group {}
      foreach pattern $sequence {
        set xs {}
        dict for {name x} $positions {
          if {[string match $pattern $name]} {
            lappend xs $x
          }
        }
        if {[llength $xs] == 0} {
          lappend problems "no placed pin matches $pattern on the $edge edge"
          continue
        }
        set west [tcl::mathfunc::min {*}$xs]
        if {$previous_east ne "" && $west <= $previous_east} {
          lappend problems "$pattern is not east of $previous_group on the $edge edge"
        }
        set previous_east [tcl::mathfunc::max {*}$xs]
        set previous_group $pattern
      }
    }
  }

  # Partition pins of the top land on the top's own tracks
  set partition_pins 0
  if {$level eq "pilica_ilm"} {
    set partition_off_track {}
    foreach inst_name [dict keys $partitions] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![$inst isPlaced]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        foreach shape [$iterm getGeometries] {
          lassign $shape layer rect
          if {[$layer getType] ne "ROUTING"} {
            continue
          }
          incr partition_pins
          if {![on_track $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]} {
            lappend partition_off_track "$inst_name/[[$iterm getMTerm] getName] on [$layer getName]"
          }
        }
      }
    }
    finding problems "partition pin shapes off the top's tracks" $partition_off_track
  }

  set summary "$checked signal ports on their edges and tracks, $supplies supply ports not held"
  if {$partition_pins > 0} {
    append summary ", $partition_pins partition pin shapes on the top's tracks"
  }
  return [list $problems $summary]
}

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------

proc check_macros {level block settings} {
  global partitions origin_pitch macro_orientations

  set problems {}
  set pitch [to_dbu $origin_pitch]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set macros 0
  set expected {}
  if {$level eq "pilica_ilm"} {
    set expected $partitions
  }

  foreach inst [$block getInsts] {
    if {![is_macro $inst]} {
      continue
    }
    incr macros
    set name [$inst getName]
    set orientation [$inst getOrient]
    if {![$inst isPlaced]} {
      lappend problems "$name is not placed"
      continue
    }
    lassign [inst_box $inst] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      lappend problems "$name lies outside the core"
    }
    if {$level ne "pilica_ilm"} {
      if {![dict exists $macro_orientations $level $name]} {
        lappend problems "$name has no planned orientation"
      } elseif {$orientation ne [dict get $macro_orientations $level $name]} {
        lappend problems "$name is $orientation, not [dict get $macro_orientations $level $name]"
      }
      continue
    }
    if {![dict exists $expected $name]} {
      lappend problems "$name ([[$inst getMaster] getName]) is not a partition of the top"
      continue
    }
    lassign [dict get $expected $name] master wanted
    dict unset expected $name
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is [[$inst getMaster] getName], not $master"
    }
    if {$orientation ne $wanted} {
      lappend problems "$name is $orientation, not $wanted"
    }
    if {$x0 % $pitch || $y0 % $pitch} {
      lappend problems [format "%s origin (%.3f, %.3f) is off the %.3f um pitch" \
                          $name [microns $x0] [microns $y0] $origin_pitch]
    }
    # A mirrored slice puts its pins on the top's tracks when its east edge
    # lies half a pitch off the grid, because the tracks start 0.012 um in.
    if {$wanted eq "MY" && ($x1 - $pitch / 2) % $pitch} {
      lappend problems [format "%s east edge %.3f is not half a %.3f um pitch off the grid" \
                          $name [microns $x1] $origin_pitch]
    }
  }
  foreach name [dict keys $expected] {
    lappend problems "partition $name is missing"
  }

  if {$level eq "pilica_ilm"} {
    set summary "$macros partitions placed R0 and MY as planned, origins on the $origin_pitch um pitch"
  } else {
    set summary "$macros macros placed inside the core in their planned orientations"
  }
  return [list $problems $summary]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {[info exists master_kinds($name)]} {
    return $master_kinds($name)
  }

  set inputs {}
  set outputs {}
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [$mterm getName]
    switch [$mterm getIoType] {
      INPUT  { lappend inputs [$mterm getName] }
      OUTPUT { lappend outputs [$mterm getName] }
    }
  }

  if {![string match CORE* [$master getType]]} {
    set kind [list other]
  } elseif {"SI" in $pins} {
    set kind [list scan_flop $outputs]
  } elseif {"CLK" in $pins && "GCLK" ni $pins} {
    set kind [list register]
  } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
    set kind [list through [lindex $inputs 0] [lindex $outputs 0] [string match INV* $name]]
  } else {
    set kind [list other]
  }
  set master_kinds($name) $kind
  return $kind
}

# Scan endpoints fed by a net, following buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {[is_macro $inst]} {
        if {[string match scan_in* $pin]} {
          lappend sinks [list partition $iterm]
        }
        continue
      }
      set kind [master_kind [$inst getMaster]]
      if {[lindex $kind 0] eq "scan_flop" && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[lindex $kind 0] eq "through"} {
        set next [[$inst findITerm [lindex $kind 2]] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
  }
  return $sinks
}

proc sink_name {sink} {
  lassign $sink type object
  switch $type {
    flop      { return "flop [$object getName]" }
    port      { return "port [$object getName]" }
    partition { return "[[$object getInst] getName]/[[$object getMTerm] getName]" }
  }
}

proc reached_names {net} {
  if {$net eq "NULL"} {
    return [list nothing]
  }
  set names [lmap sink [scan_sinks $net] {sink_name $sink}]
  if {[llength $names] == 0} {
    return [list nothing]
  }
  return $names
}

proc output_nets {inst} {
  set nets {}
  foreach pin [lindex [master_kind [$inst getMaster]] 1] {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Polarity of the scan_en path driving a net, or an empty string
proc scan_enable_source {net} {
  global enable_cache
  if {[info exists enable_cache($net)]} {
    return $enable_cache($net)
  }
  set enable_cache($net) {}
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      set result 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [master_kind [$inst getMaster]]
    if {[lindex $kind 0] eq "through"} {
      set upstream [[$inst findITerm [lindex $kind 1]] getNet]
      if {$upstream ne "NULL"} {
        set source [scan_enable_source $upstream]
        if {$source ne ""} {
          set result [expr {$source ^ [lindex $kind 3]}]
        }
      }
    }
  }
  set enable_cache($net) $result
  return $result
}

proc check_scan {level block settings} {
  global level_targets partitions chain_limit

  set problems {}
  set own_chains [lindex [dict get $level_targets $level] 2]

  set scan_flops {}
  set registers {}
  set connected_si 0
  foreach inst [$block getInsts] {
    set kind [master_kind [$inst getMaster]]
    switch [lindex $kind 0] {
      scan_flop {
        lappend scan_flops $inst
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
          incr connected_si
        }
      }
      register {
        lappend registers [$inst getName]
      }
    }
  }
  finding problems "registers without scan" $registers

  set ports 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      incr ports
    }
  }
  set wanted_ports $own_chains
  if {$level eq "pilica_ilm"} {
    dict for {name entry} $partitions {
      incr wanted_ports [lindex $entry 3]
    }
  }
  if {$ports != $wanted_ports} {
    lappend problems "$ports scan_in ports, $wanted_ports expected"
  }

  if {[llength $scan_flops] > 0 && $connected_si == 0} {
    lappend problems "chains are not stitched (no SI pin of [llength $scan_flops] scan flops is connected)"
    return [list $problems "not stitched"]
  }

  # Own chains
  set chain_of {}
  set lengths {}
  for {set chain 0} {$chain < $own_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set net [$start getNet]
    set count 0
    set last "scan_in\[$chain\]"
    while 1 {
      set sinks [scan_sinks $net]
      if {[llength $sinks] == 0} {
        lappend problems "chain $chain stops after $count flops at $last (reaches no scan flop or scan_out)"
        break
      }
      if {[llength $sinks] > 1} {
        set names [lmap sink [lrange $sinks 0 3] {sink_name $sink}]
        lappend problems "chain $chain forks after $last into [join $names {, }]"
        break
      }
      lassign [lindex $sinks 0] type object
      if {$type eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          lappend problems "chain $chain ends at [$object getName], not scan_out\[$chain\]"
        }
        break
      }
      if {$type eq "partition"} {
        lappend problems "chain $chain enters partition pin [sink_name [lindex $sinks 0]]"
        break
      }
      set name [$object getName]
      if {[dict exists $chain_of $name]} {
        lappend problems "chain $chain reaches $name, already on chain [dict get $chain_of $name]"
        break
      }
      dict set chain_of $name $chain
      incr count
      set last $name
      set nets [output_nets $object]
      if {[llength $nets] != 1} {
        lappend problems "chain $chain stops at $name (output not connected)"
        break
      }
      set net [lindex $nets 0]
    }
    lappend lengths $count
    if {$count > $chain_limit} {
      lappend problems "chain $chain holds $count flops, more than $chain_limit"
    }
    if {$count == 0} {
      lappend problems "chain $chain holds no flop"
    }
  }

  set off_chain {}
  set no_enable {}
  foreach inst $scan_flops {
    if {![dict exists $chain_of [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [scan_enable_source $enable] ne "0"} {
      lappend no_enable [$inst getName]
    }
  }
  finding problems "scan flops on no chain" $off_chain
  finding problems "scan flops whose SE is not driven by scan_en" $no_enable

  # Partition chains of the top
  set through_partitions 0
  if {$level eq "pilica_ilm"} {
    dict for {inst_name entry} $partitions {
      lassign $entry master orientation first count
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        lappend problems "partition $inst_name is missing, its chains are not traced"
        continue
      }
      for {set chain 0} {$chain < $count} {incr chain} {
        set port [expr {$first + $chain}]
        set start [$block findBTerm "scan_in\[$port\]"]
        set entry_pin [$inst findITerm "scan_in\[$chain\]"]
        set exit_pin  [$inst findITerm "scan_out\[$chain\]"]
        if {$start eq "NULL" || $entry_pin eq "NULL" || $exit_pin eq "NULL"} {
          lappend problems "scan_in\[$port\] or $inst_name scan pins $chain are missing"
          continue
        }
        set reached [reached_names [$start getNet]]
        if {$reached ne [list "$inst_name/scan_in\[$chain\]"]} {
          lappend problems "scan_in\[$port\] reaches [join $reached {, }], not $inst_name/scan_in\[$chain\]"
          continue
        }
        set reached [reached_names [$exit_pin getNet]]
        if {$reached ne [list "port scan_out\[$port\]"]} {
          lappend problems "$inst_name/scan_out\[$chain\] reaches [join $reached {, }], not scan_out\[$port\]"
          continue
        }
        incr through_partitions
      }
    }
  }

  if {[llength $lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
  } else {
    set longest 0
  }
  set summary "$own_chains chains of [llength $scan_flops] scan flops, longest $longest (limit $chain_limit)"
  if {$level eq "pilica_ilm"} {
    append summary ", $through_partitions partition chains on their own ports"
  }
  return [list $problems $summary]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc check_layers {level block settings} {
  global level_targets

  set problems {}
  set tech [[ord::get_db] getTech]
  set wanted [lindex [dict get $level_targets $level] 3]
  set lowest [dict get $settings MIN_ROUTING_LAYER]
  set highest [dict get $settings MAX_ROUTING_LAYER]

  if {$highest ne $wanted} {
    lappend problems "MAX_ROUTING_LAYER is $highest, $wanted expected"
  }
  set top_layer [$tech findLayer $highest]
  if {$top_layer eq "NULL"} {
    lappend problems "MAX_ROUTING_LAYER $highest is no layer of the technology"
    return [list $problems ""]
  }
  set top_level [$top_layer getRoutingLevel]

  set recorded [$block getMaxRoutingLayer]
  if {$recorded > 0 && $recorded != $top_level} {
    lappend problems "database routes up to level $recorded, MAX_ROUTING_LAYER $highest is level $top_level"
  }

  # Supply pins belong to the power grid, which may use layers above it
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend high_pins "[$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  finding problems "signal pins above $highest" $high_pins

  if {$recorded > 0} {
    set stored "database level $recorded"
  } else {
    set stored "none recorded in the database"
  }
  return [list $problems "$lowest to $highest ($stored)"]
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {[catch {
  lassign [open_level] level database block
  set settings [flow_settings $level \
                  {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}]
} message]} {
  puts "FAIL check_floorplan: $message"
  exit 1
}

set failed {}
set figures {}
foreach check {utilization keepouts pins macros scan layers} {
  if {[catch {check_$check $level $block $settings} result]} {
    set result [list [list "check stopped: $result"] ""]
  }
  lassign $result problems summary
  if {[llength $problems] > 0} {
    lappend failed $check
    foreach problem $problems {
      puts "FAIL $check: $problem"
    }
  } else {
    puts "ok   $check: $summary"
    lappend figures "$check $summary"
  }
}

if {[llength $failed] > 0} {
  puts "FAIL check_floorplan $level [file tail $database]: [llength $failed] of 6 checks failed ([join $failed {, }])"
  exit 1
}
puts "PASS check_floorplan $level [file tail $database]: [join $figures {; }]"
