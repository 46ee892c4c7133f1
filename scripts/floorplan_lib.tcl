# ============================================================================
# floorplan_lib.tcl : database access and utilization for floorplan checks
# ============================================================================

set script_dir   [file dirname [file normalize [info script]]]
set project_root [file dirname $script_dir]
source [file join $script_dir floorplan_targets.tcl]

# ----------------------------------------------------------------------------
# Level and database
# ----------------------------------------------------------------------------

proc open_level {} {
  global env level_targets project_root

  if {![info exists env(ILM_LEVEL)]} {
    error "ILM_LEVEL is not set (ilm_slice, ilm_expansion or pilica_ilm)"
  }
  set level $env(ILM_LEVEL)
  if {![dict exists $level_targets $level]} {
    error "no targets for level $level"
  }

  if {[info exists env(ILM_DATABASE)]} {
    set database $env(ILM_DATABASE)
  } else {
    set database $project_root/build/flow/$level/results/asap7/$level/base/3_place.odb
  }
  if {![file isfile $database]} {
    error "database $database does not exist"
  }

  set ::ilm_database $database
  read_db $database
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "database $database holds no block"
  }
  if {[$block getName] ne $level} {
    error "database $database holds [$block getName], not $level"
  }
  return [list $level $database $block]
}

# Values of ORFS variables as the flow sees them for one level
proc flow_settings {level names} {
  global env project_root

  if {![info exists env(FLOW_HOME)]} {
    error "FLOW_HOME is not set"
  }
  set config flow/$level/config.mk
  if {![file isfile $project_root/$config]} {
    error "$config does not exist"
  }

  set targets {}
  foreach name $names {
    lappend targets print-$name
  }
  set output [exec -ignorestderr make -s -C $project_root -f $env(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$config {*}$targets]

  set settings {}
  foreach line [split $output \n] {
    if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value] && $name in $names} {
      dict set settings $name [string trim $value]
    }
  }
  foreach name $names {
    if {![dict exists $settings $name]} {
      error "make print-$name gave no value for $config"
    }
  }
  return $settings
}

proc microns {value} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {double($value) / $dbu}]
}

proc to_dbu {value} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [expr {round($value * $dbu)}]
}

proc is_macro {inst} {
  string match BLOCK* [[$inst getMaster] getType]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inst_box {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells count when their LEF class is CORE or one of the subclasses
# below. Fill and decap cells (CORE SPACER), taps (CORE WELLTAP) and endcaps
# are excluded. The denominator is the core less the macro outlines, without
# halos, as in the floorplan of the specification.
set counted_classes {CORE CORE_FEEDTHRU CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}

proc measure_utilization {block} {
  global counted_classes

  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    error "database has no core area (not floorplanned)"
  }

  set figures [dict create cells 0 unplaced 0 cell_area 0.0 spacers 0 taps 0 \
                 endcaps 0 macros 0 macro_area 0.0 unplaced_macros 0 problems {}]
  set macro_boxes {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class  [$master getType]

    if {$class in $counted_classes} {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] \
                                         + double([$master getWidth]) * [$master getHeight]}]
      if {![$inst isPlaced]} {
        dict incr figures unplaced
      }
    } elseif {$class eq "CORE_SPACER"} {
      dict incr figures spacers
    } elseif {$class eq "CORE_WELLTAP"} {
      dict incr figures taps
    } elseif {[string match ENDCAP* $class]} {
      dict incr figures endcaps
    } elseif {[string match BLOCK* $class]} {
      dict incr figures macros
      if {![$inst isPlaced]} {
        dict incr figures unplaced_macros
        continue
      }
      set box [inst_box $inst]
      foreach other $macro_boxes {
        if {[boxes_overlap $box [lindex $other 1]]} {
          dict lappend figures problems "macros [$inst getName] and [lindex $other 0] overlap"
        }
      }
      lappend macro_boxes [list [$inst getName] $box]

      lassign $box x0 y0 x1 y1
      lassign $core_box cx0 cy0 cx1 cy1
      set width  [expr {min($x1, $cx1) - max($x0, $cx0)}]
      set height [expr {min($y1, $cy1) - max($y0, $cy0)}]
      if {$width > 0 && $height > 0} {
        dict set figures macro_area [expr {[dict get $figures macro_area] + double($width) * $height}]
      }
    } else {
      dict lappend figures problems "[$inst getName] has unexpected class $class"
    }
  }

  set dbu2 [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron]) ** 2}]
  set free_area [expr {$core_area - [dict get $figures macro_area]}]
  if {$free_area <= 0} {
    error "macros cover the whole core"
  }
  dict set figures utilization [expr {100.0 * [dict get $figures cell_area] / $free_area}]
  dict set figures core_area   [expr {$core_area / $dbu2}]
  dict set figures macro_area  [expr {[dict get $figures macro_area] / $dbu2}]
  dict set figures free_area   [expr {$free_area / $dbu2}]
  dict set figures cell_area   [expr {[dict get $figures cell_area] / $dbu2}]

  if {[dict get $figures unplaced] > 0} {
    dict lappend figures problems "[dict get $figures unplaced] of [dict get $figures cells] standard cells are not placed"
  }
  if {[dict get $figures unplaced_macros] > 0} {
    dict lappend figures problems "[dict get $figures unplaced_macros] macros are not placed"
  }
  return $figures
}

# Target comparison, returning the problems and a one-line summary
proc judge_utilization {level figures} {
  global level_targets growth_reserve

  lassign [dict get $level_targets $level] target tolerance
  set percent [format %.2f [dict get $figures utilization]]
  set problems [dict get $figures problems]

  if {$target eq "none"} {
    set verdict "$percent% (no target)"
  } else {
    set low  [expr {$target - $tolerance}]
    set high [expr {$target + $tolerance}]
    set database [file tail $::ilm_database]
    set when "after the clock tree"
    if {[regexp {^[23]_} $database]} {
      set low  [expr {$low / $growth_reserve}]
      set high [expr {$high / $growth_reserve}]
      set when "before the clock tree"
    }
    set window [format "%.2f to %.2f" $low $high]
    set verdict "$percent% (target $target +/- $tolerance, $window $when)"
    set value [dict get $figures utilization]
    if {$value < $low || $value > $high} {
      lappend problems "utilization $percent% is outside $window"
    }
  }

  set summary [format "%s, cells %.1f um2 over %.1f um2 (core %.1f um2 less %d macros %.1f um2)" \
                 $verdict [dict get $figures cell_area] [dict get $figures free_area] \
                 [dict get $figures core_area] [dict get $figures macros] [dict get $figures macro_area]]
  return [list $problems $summary]
}
