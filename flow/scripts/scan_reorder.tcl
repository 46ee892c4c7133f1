# ============================================================================
# scan_reorder.tcl : scan chains re-ordered by clock arrival after the tree
# ============================================================================

# The chains are stitched by place before the tree exists, so a scan hop
# often launches on an early branch and captures on a late one, and each
# such SI pin then takes delay cells in hold repair. After the tree, every
# run of ::scan_reorder::window neighbouring flops of a chain is put in
# order of falling clock arrival at the fast corner, so that inside a run
# each hop captures no later than it launches. Only the hops between runs
# can still capture late. The chains keep their flops, ends and ports, and
# the runs span a few um, so the scan wiring hardly grows. Shift timing has
# the 10 ns test period for the longer SI wires.
#
# Each hop between runs captures late by up to the spread of the run's
# arrivals, and took two to three delay cells in hold repair (runs of 12
# left 72 such hops a chain of 847 and about 2,500 cells on SI pins in the
# expansion partition). Runs of 32 leave a third of those hops, for hops of
# a few um more inside a run.
namespace eval ::scan_reorder {
  variable window 32
}

proc ::scan_reorder::is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Pins that the net reaches directly or through buffers (one input A, one
# output Y): {SI pins of scan flops} and whether it reaches the port
proc ::scan_reorder::reach {net port} {
  set pins {}
  set at_port 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$port ne "" && [lsearch -exact [$net getBTerms] $port] >= 0} {
      set at_port 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst]} {
        if {$pin eq "SI"} {
          lappend pins $iterm
        }
      } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [$inst findITerm B] eq "NULL"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return [list $pins $at_port]
}

proc ::scan_reorder::si_load {net} {
  set pins [lindex [reach $net ""] 0]
  if {[llength $pins] > 1} {
    utl::error FLW 980 "Net [$net getName] reaches [llength $pins] scan-in pins"
  }
  return [lindex $pins 0]
}

proc ::scan_reorder::arrivals {} {
  set arrival {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set corner [expr {[dict exists $corners fast] ? "fast" : [lindex [dict keys $corners] 0]}]
      dict set arrival [[$iterm getInst] getName] [dict get $corners $corner]
    }
  }
  return $arrival
}

proc ::scan_reorder::run {chains} {
  variable window
  set block [ord::get_db_block]
  set arrival [arrivals]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      utl::error FLW 981 "No net on scan_in\[$chain\]"
    }

    # The chain in its stitched order, and the tail pin on the last QN net
    set head [si_load [$port getNet]]
    if {$head eq ""} {
      utl::error FLW 982 "scan_in\[$chain\] reaches no scan flop"
    }
    set head_net [$head getNet]
    set flops {}
    set iterm $head
    while {$iterm ne ""} {
      set inst [$iterm getInst]
      if {[lsearch -exact $flops $inst] >= 0} {
        utl::error FLW 983 "Chain $chain loops at [$inst getName]"
      }
      lappend flops $inst
      set qn [[$inst findITerm QN] getNet]
      if {$qn eq "NULL"} {
        utl::error FLW 984 "[$inst getName] of chain $chain has no QN net"
      }
      set iterm [si_load $qn]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {![lindex [reach [[[lindex $flops end] findITerm QN] getNet] $out] 1]} {
      utl::error FLW 985 "Chain $chain ends at [[lindex $flops end] getName], short of scan_out\[$chain\]"
    }

    # Runs of the chain by falling arrival; the ends stay in place
    set first [lindex $flops 0]
    set final [lindex $flops end]
    set inner [lrange $flops 1 end-1]
    set order [list $first]
    for {set start 0} {$start < [llength $inner]} {incr start $window} {
      set run {}
      foreach inst [lrange $inner $start [expr {$start + $window - 1}]] {
        set name [$inst getName]
        if {![dict exists $arrival $name]} {
          utl::error FLW 986 "No clock arrival at [$inst getName]"
        }
        lappend run [list $inst [dict get $arrival $name]]
      }
      foreach entry [lsort -real -decreasing -index 1 $run] {
        lappend order [lindex $entry 0]
      }
    }
    lappend order $final

    # Late captures before and after, for the log
    set before 0
    set after 0
    foreach list [list $flops $order] counter {before after} {
      for {set i 1} {$i < [llength $list]} {incr i} {
        set launch [dict get $arrival [[lindex $list [expr {$i - 1}]] getName]]
        set capture [dict get $arrival [[lindex $list $i] getName]]
        if {$capture > $launch} {
          incr $counter
        }
      }
    }

    # Stitch again: the head net to the first SI, each QN to the next SI
    set old_nets {}
    foreach inst $flops {
      lappend old_nets [[$inst findITerm SI] getNet]
      [$inst findITerm SI] disconnect
    }
    set net $head_net
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    if {[llength $order] != [llength $flops]} {
      utl::error FLW 987 "Chain $chain changed length"
    }
    set removed [remove_dead_buffers $old_nets]
    utl::info FLW 988 "Chain $chain: [llength $order] flops, late captures $before before, $after after, $removed buffers left without a load removed"
  }
}

# A buffer that the placement's repair put on a scan hop keeps only its
# driver once the SI pins are stitched past it, and its net has no wire to
# extract (flat timing of run FT4: 7 drivers without parasitics). Such
# buffers go, with any buffer ahead of them that then drives nothing.
proc ::scan_reorder::remove_dead_buffers {nets} {
  set removed 0
  foreach net [lsort -unique $nets] {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "" || [is_flop $driver] ||
          [$driver findITerm A] eq "NULL" || [$driver findITerm B] ne "NULL"} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  return $removed
}
