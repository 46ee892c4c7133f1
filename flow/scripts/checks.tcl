# ============================================================================
# checks.tcl : constraint, macro and supply checks on a placed level
# ============================================================================

source $::env(FLOW_SCRIPTS)/plan.tcl

namespace eval ::checks {
  variable failures {}
  variable empty    {}
}

proc ::checks::fail {message} {
  variable failures
  lappend failures $message
  utl::warn FLW 940 $message
}

# ----------------------------------------------------------------------------
# Timing constraints
# ----------------------------------------------------------------------------

proc ::checks::unconstrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set text [string trim [sta::redirect_string_end]]
  if {$text ne ""} {
    fail "check_setup is not clean:\n$text"
  }
}

# The SDC is read again with every object query wrapped, so that each name or
# pattern that matches nothing is reported on its own.
proc ::checks::unmatched {sdc} {
  variable empty
  set empty {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::checks::original_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set patterns {}
      set options  {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {[llength [::checks::original_QUERY -quiet {*}$options $pattern]] == 0} {
          lappend ::checks::empty "QUERY $pattern"
        }
      }
      return [::checks::original_QUERY {*}$args]
    }]
  }
  set status [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::checks::original_$query ::$query
  }
  if {$status} {
    fail "$sdc does not read: $message"
  }
  foreach query $empty {
    fail "$sdc: '$query' matches nothing"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc ::checks::on_grid {value pitch offset} {
  set phase [expr {fmod($value - $offset + 1000 * $pitch, $pitch)}]
  return [expr {$phase < 0.0005 || $pitch - $phase < 0.0005}]
}

proc ::checks::macros {} {
  set block  [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set boxes  {}
  switch $::env(DESIGN_NAME) {
    ilm_slice     { set placements $::plan::slice_macros }
    ilm_expansion { set placements $::plan::expansion_macros }
    pilica_ilm    { set placements $::plan::partitions }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "Macro $name is not fixed ([$inst getPlacementStatus])"
    }
    set planned [lindex [dict get $placements $name] 2]
    if {[$inst getOrient] ne $planned} {
      fail "Macro $name is placed [$inst getOrient], not $planned"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "Macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        fail "Macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

    # Every signal pin on the routing grid of its layer
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [[$geometry getTechLayer] getName]
          set pin_box [$iterm getBBox]
          set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
          set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $micron}]
          switch $layer {
            M3 { set good [on_grid $x $::plan::m3_pitch $::plan::m3_offset] }
            M4 { set good [on_grid $y $::plan::pitch $::plan::offset] }
            M5 { set good [on_grid $x $::plan::pitch $::plan::offset] }
            default { set good 0 }
          }
          if {!$good} {
            fail "Pin [$iterm getName] of $name on $layer is off its tracks ($x, $y)"
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells that placement added get their supplies by the grid's own rules first
proc ::checks::supplies {} {
  set block [ord::get_db_block]
  global_connect

  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {[incr open] <= 10} {
          fail "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open > 10} {
    fail "$open supply pins are unconnected in all"
  }

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
      fail "Supply $name has no grid"
      continue
    }
    if {[$net getBTerms] eq ""} {
      fail "Supply $name has no pin"
    }

    # Cells are not yet legal, so the grid is checked without them
    if {[catch {check_power_grid -net $name -floorplanning} connected] || !$connected} {
      fail "Grid of $name is not connected: $connected"
    }

    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && ![reaches $net $inst]} {
        fail "No via of $name reaches macro [$inst getName]"
      }
    }
  }
}

# A via from the macro's own pin layer up to the grid, inside the macro
proc ::checks::reaches {net inst} {
  set box [$inst getBBox]
  set pin_layers {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          lappend pin_layers [[$geometry getTechLayer] getName]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      if {[[$via getBottomLayer] getName] in $pin_layers &&
          [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
          [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------------

# Synthesis maps for delay with all three flavours; SLVT stays under 32%
proc ::checks::flavours {} {
  set cells 0
  set fast  0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor] && ![string match TAPCELL* $name]} {
      incr cells
      if {$flavor eq "SL"} {
        incr fast
      }
    }
  }
  if {$cells && 100.0 * $fast / $cells > 32.0} {
    fail [format "SLVT cells are %.1f%% of %d cells, over 32%%" [expr {100.0 * $fast / $cells}] $cells]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

::checks::unconstrained
::checks::unmatched $::env(ILM_FLOW_SDC)
::checks::macros
::checks::supplies
::checks::flavours

if {[llength $::checks::failures]} {
  utl::error FLW 941 "[llength $::checks::failures] placement checks failed"
}
utl::info FLW 942 "Placement checks passed"
