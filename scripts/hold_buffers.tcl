# ============================================================================
# hold_buffers.tcl : area share of hold-repair buffers at one level
# ============================================================================

source [file join [file dirname [file normalize [info script]]] floorplan_lib.tcl]

set share_limit     [expr {[info exists env(ILM_HOLD_SHARE_PCT)] ? $env(ILM_HOLD_SHARE_PCT) : 10.0}]
set stage           [expr {[info exists env(ILM_STAGE)] ? $env(ILM_STAGE) : "6_final"}]
set partition_stage [expr {[info exists env(ILM_PARTITION_STAGE)] ? $env(ILM_PARTITION_STAGE) : $stage}]

# repair_timing names every buffer it inserts for hold hold<N>, whatever its
# master, and later resizing keeps the name. The flow logs only say whether
# hold repair inserted any: RSZ-0032 counts the last repair pass alone. The
# delay cells that the scan stitching puts behind each scan_in buffer serve
# hold too, and are counted with them, as are the post-route ECO's own
# delay cells (eco_hold<N>, flow/scripts/eco_route.tcl) and those of the
# global route's last repair (grt_hold<N>, flow/scripts/global_route_open.tcl).
set hold_pattern {^hold[0-9]+$|^scan_port_buffer_.*_delay[0-9]+$|^eco_hold_[0-9]+$|^grt_hold_[0-9]+$}

proc results_dir {level} {
  return $::project_root/build/flow/$level/results/asap7/$level/base
}

# Standard-cell and hold-buffer areas of one block, in um2
proc hold_figures {block} {
  global counted_classes hold_pattern
  set dbu2 [expr {double([[[$block getDb] getTech] getDbUnitsPerMicron]) ** 2}]
  set figures [dict create cells 0 area 0.0 hold 0 hold_area 0.0 odd {} rams 0]
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match fakeram* [$master getName]]} {
      dict incr figures rams
    }
    if {[$master getType] ni $counted_classes} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu2}]
    dict incr figures cells
    dict set figures area [expr {[dict get $figures area] + $area}]
    if {![regexp $hold_pattern [$inst getName]]} {
      continue
    }
    dict incr figures hold
    dict set figures hold_area [expr {[dict get $figures hold_area] + $area}]
    dict incr masters [$master getName]
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals != 2} {
      dict lappend figures odd [$inst getName]
    }
  }
  if {[dict get $figures cells] == 0} {
    error "[$block getName] holds no standard cell"
  }
  dict set figures masters $masters
  return $figures
}

proc share {figures} {
  expr {100.0 * [dict get $figures hold_area] / [dict get $figures area]}
}

proc describe {figures} {
  set masters [lmap {name count} [dict get $figures masters] {format "%d %s" $count $name}]
  format "%d hold buffers, %.1f um2 of %.1f um2 standard-cell area (%d cells), %.2f%%%s" \
    [dict get $figures hold] [dict get $figures hold_area] [dict get $figures area] \
    [dict get $figures cells] [share $figures] \
    [expr {[llength $masters] ? " ([join $masters {, }])" : ""}]
}

# Whether the flow logs up to the stage report hold buffers (1 or 0), or ""
# for a database given by path
proc logged_hold_repair {level stage} {
  global env project_root
  if {[info exists env(ILM_DATABASE)] && $level eq $env(ILM_LEVEL)} {
    return ""
  }
  set last [string index $stage 0]
  if {![string is integer -strict $last]} {
    error "stage $stage does not start with its number"
  }
  if {$last < 4} {
    return 0
  }
  set logs $project_root/build/flow/$level/logs/asap7/$level/base
  if {![file isfile $logs/4_1_cts.log]} {
    error "no clock-tree log $logs/4_1_cts.log to confirm the hold repair"
  }
  foreach number {4 5 6} {
    if {$number > $last} {
      continue
    }
    foreach file [glob -nocomplain $logs/${number}_*.log] {
      set stream [open $file]
      set text [read $stream]
      close $stream
      foreach {line count} [regexp -all -inline {Inserted (\d+) hold buffers} $text] {
        if {$count > 0} {
          return 1
        }
      }
    }
  }
  return 0
}

proc check_count {level figures logged} {
  set problems {}
  set found [dict get $figures hold]
  if {[llength [dict get $figures odd]]} {
    lappend problems "[llength [dict get $figures odd]] cells named as hold buffers are no buffers: [lrange [dict get $figures odd] 0 4]"
  }
  if {$logged eq ""} {
    puts "hold buffers $level: flow logs not read, the database was given"
  } elseif {$logged && $found == 0} {
    lappend problems "the flow logs report hold buffers but no instance is named $::hold_pattern"
  } elseif {$logged} {
    puts "hold buffers $level: hold repair inserted buffers by the flow logs"
  }
  return $problems
}

if {[catch {
  if {![info exists env(ILM_DATABASE)] && [info exists env(ILM_LEVEL)]} {
    set env(ILM_DATABASE) [results_dir $env(ILM_LEVEL)]/$stage.odb
    set given 0
  } else {
    set given 1
  }
  lassign [open_level] level database block
  if {!$given} {
    unset env(ILM_DATABASE)
  }

  set figures [hold_figures $block]
  set problems [check_count $level $figures [logged_hold_repair $level $stage]]
  puts "hold buffers $level [file tail $database]: [describe $figures]"
  if {[share $figures] >= $share_limit} {
    lappend problems [format "hold buffers are %.2f%% of the cell area, limit %s%%" [share $figures] $share_limit]
  }

  # --------------------------------------------------------------------------
  # Whole block
  # --------------------------------------------------------------------------

  # The top counts every partition copy at the partition's own figures
  if {$level eq "pilica_ilm"} {
    set copies {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {[is_macro $inst] && $master in {ilm_slice ilm_expansion}} {
        dict incr copies $master
      }
    }
    if {[dict size $copies] != 2} {
      error "the top holds the partitions {$copies}, not both ilm_slice and ilm_expansion"
    }
    set hold_area [dict get $figures hold_area]
    set area      [dict get $figures area]
    set cells     [dict get $figures cells]
    set rams      [dict get $figures rams]
    dict for {partition count} $copies {
      set file [results_dir $partition]/$partition_stage.odb
      if {![file isfile $file]} {
        error "database $file does not exist"
      }
      set other [odb::dbDatabase_create]
      if {[catch {odb::read_db $other $file} message] || [$other getChip] eq "NULL"} {
        error "database $file cannot be read: $message"
      }
      set own [hold_figures [[$other getChip] getBlock]]
      odb::dbDatabase_destroy $other
      set problems [concat $problems [check_count $partition $own [logged_hold_repair $partition $partition_stage]]]
      puts "hold buffers $partition x$count [file tail $file]: [describe $own]"
      set hold_area [expr {$hold_area + $count * [dict get $own hold_area]}]
      set area      [expr {$area + $count * [dict get $own area]}]
      set cells     [expr {$cells + $count * [dict get $own cells]}]
      set rams      [expr {$rams + $count * [dict get $own rams]}]
    }
    puts [format "cells whole block: %d standard cells (taps and fillers left out), %d SRAM macros" $cells $rams]
    set whole [expr {100.0 * $hold_area / $area}]
    puts [format "hold buffers whole block: %.1f um2 of %.1f um2, %.2f%%" $hold_area $area $whole]
    if {$whole >= $share_limit} {
      lappend problems [format "hold buffers are %.2f%% of the whole block, limit %s%%" $whole $share_limit]
    }
  }
} message]} {
  puts "FAIL hold buffers: $message"
  exit 1
}

if {[llength $problems] > 0} {
  puts "FAIL hold buffers $level [file tail $database]: [join $problems {; }]"
  exit 1
}
puts [format "PASS hold buffers %s [file tail $database]: %.2f%% (limit %s%%)" $level [share $figures] $share_limit]
