# ============================================================================
# htree_route.tcl : global route with the H-tree routed first
# ============================================================================

# The router has no priority of its own for a net, and a plain route takes
# some H-tree branches far round the congested channels: in run RT6 the
# north-west branch ran 237 um for 63 um, and the routed taps spread over
# 64 ps, which no buffer balances at both corners, since wire delay does
# not scale with the corner. The tree is routed alone on the empty grid,
# one track along each of its guides is blocked for the other nets, the
# other nets are routed, and the routes of both passes are read back.
#
# Reading the routes back leaves the router's grid without usage, so a
# later incremental route in the session routes its nets as on an empty
# chip. The flow therefore routes everything again, tree first, once its
# repairs are done.

namespace eval ::htree_route {
  variable scratch [expr {[info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : [pwd]}]
}

# The H-tree's nets, and every other clock net that clocks no register: the
# local trees' upper levels detour as well (flat timing FT5: the south
# descriptor stage's first tree level took 149.7 ps at FF on 39.9 fF)
proc ::htree_route::tree_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![string match htree_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set upper 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
          ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set upper 0
        break
      }
    }
    if {$upper} {
      lappend nets $net
    }
  }
  return [lsort -unique $nets]
}

# A box one wire wide on the track nearest the guide's centre line takes
# one track from every global-route cell along the guide
proc ::htree_route::reserve {net} {
  set block [$net getBlock]
  set reserved {}
  foreach guide [$net getGuides] {
    # Preferred-direction segments
    set layer [$guide getLayer]
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    if {[$layer getRoutingLevel] < 2 || ($horizontal ? $width <= $height : $height <= $width)} {
      continue
    }

    # Nearest track
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    set track [expr {$origin + round(double($centre - $origin) / $pitch) * $pitch}]
    set half [expr {[$layer getWidth] / 2}]

    # One wire along the guide
    if {$horizontal} {
      lappend reserved [odb::dbObstruction_create $block $layer \
        [$box xMin] [expr {$track - $half}] [$box xMax] [expr {$track + $half}]]
    } else {
      lappend reserved [odb::dbObstruction_create $block $layer \
        [expr {$track - $half}] [$box yMin] [expr {$track + $half}] [$box yMax]]
    }
  }
  return $reserved
}

proc ::htree_route::route {congestion_report} {
  variable scratch
  set block [ord::get_db_block]
  set tree [tree_nets $block]
  set others {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact -sorted $tree $net] < 0} {
      lappend others $net
    }
  }
  utl::info FLW 1010 "H-tree first: [llength $tree] tree nets, [llength $others] other nets"

  # The router skips special nets and keeps the guides of the nets it
  # skips. The flags are cleared again if a pass fails, so that no database
  # is written with them.
  set reserved {}
  set failed [catch {
    # Tree alone
    foreach net $others {
      $net setSpecial
    }
    global_route {*}$::env(GLOBAL_ROUTE_ARGS)
    write_global_route_segments $scratch/htree_tree.segments

    # Its tracks reserved
    foreach net $tree {
      lappend reserved {*}[reserve $net]
    }
    utl::info FLW 1011 "H-tree first: [llength $reserved] tracks reserved"

    # Other nets
    foreach net $tree {
      $net setSpecial
    }
    foreach net $others {
      $net clearSpecial
    }
    global_route -congestion_report_file $congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)
    write_global_route_segments $scratch/htree_other.segments
  } message]
  foreach obstruction $reserved {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net [concat $tree $others] {
    $net clearSpecial
  }
  if {$failed} {
    error $message
  }

  # Routes of both passes in one file, since reading replaces every route
  set merged [open $scratch/htree_all.segments w]
  foreach part {other tree} {
    set stream [open $scratch/htree_$part.segments]
    fcopy $stream $merged
    close $stream
  }
  close $merged
  read_global_route_segments $scratch/htree_all.segments

  foreach net $tree {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 1012 "H-tree net [$net getName] has no guides after its route"
    }
  }
  utl::info FLW 1013 "H-tree first: routes of both passes read back"
}
