# ============================================================================
# estimated_views.tcl : netlist and estimated SPEF of an unrouted level
# ============================================================================

set project_root [file dirname [file dirname [file normalize [info script]]]]
cd $project_root

if {[catch {
  foreach name {ILM_LEVEL ILM_VIEW_DIR FLOW_HOME} {
    if {![info exists env($name)]} {
      error "$name is not set"
    }
  }
  set level $env(ILM_LEVEL)
  set stage [expr {[info exists env(ILM_STAGE)] ? $env(ILM_STAGE) : "4_cts"}]
  set results build/flow/$level/results/asap7/$level/base
  set database [expr {[info exists env(ILM_DATABASE)] ? $env(ILM_DATABASE) : "$results/$stage.odb"}]

  # --------------------------------------------------------------------------
  # Libraries, database and constraints
  # --------------------------------------------------------------------------

  set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120
                 SEQ_%s_SS_nldm_220123 SIMPLE_%s_SS_nldm_211120} {
    foreach flavour {LVT RVT SLVT} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_[format $group $flavour].lib*]
      if {[llength $found] != 1} {
        error "no single library for [format $group $flavour] in $lib_dir"
      }
      read_liberty [lindex $found 0]
    }
  }
  set rams [dict create ilm_slice {fakeram_256x64 fakeram7_256x32} ilm_expansion fakeram_256x128]
  if {[dict exists $rams $level]} {
    foreach ram [dict get $rams $level] {
      read_liberty $lib_dir/$ram.lib
    }
  } else {
    foreach partition {ilm_slice ilm_expansion} {
      read_liberty build/flow/$partition/abstract/${partition}_slow.lib
    }
  }

  if {![file isfile $database]} {
    error "database $database does not exist"
  }
  read_db $database
  if {[[ord::get_db_block] getName] ne $level} {
    error "database $database holds [[ord::get_db_block] getName], not $level"
  }
  set constraints [file rootname $database].sdc
  if {![file isfile $constraints]} {
    error "constraints $constraints do not exist"
  }
  read_sdc $constraints

  # --------------------------------------------------------------------------
  # Views
  # --------------------------------------------------------------------------

  set env(PLATFORM_DIR) $env(FLOW_HOME)/platforms/asap7
  source flow/scripts/set_rc.tcl

  file mkdir $env(ILM_VIEW_DIR)
  estimate_parasitics -placement -spef_file $env(ILM_VIEW_DIR)/$level.spef

  # Taps, fill and endcaps have no Liberty view and would not link in sta
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $env(ILM_VIEW_DIR)/$level.v
} message]} {
  puts "FAIL estimated views: $message"
  exit 1
}

puts "estimated views $level: [file tail $database] to $env(ILM_VIEW_DIR)/$level.v and $level.spef"
