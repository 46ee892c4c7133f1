# ============================================================================
# flat_timing.tcl : flat timing and clock tree of the block
# ============================================================================

set project_root [file dirname [file dirname [file normalize [info script]]]]
cd $project_root

proc setting {name default} {
  global env
  expr {[info exists env($name)] && $env($name) ne "" ? $env($name) : $default}
}

set corner        [setting ILM_CORNER slow]
set mode          [setting ILM_MODE func]
set stage         [setting ILM_STAGE 6_final]
set view_dir      [setting ILM_VIEW_DIR ""]
set clocks        [setting ILM_CLOCKS propagated]
set path_count    [setting ILM_PATHS 10]
set report        [setting ILM_REPORT build/targets/flat_timing[expr {$mode eq "func" ? "" : "_$mode"}]_$corner.rpt]
set crossing_spef [file rootname $report]_crossings.spef

# Clock tree limits, ps
set skew_limit      [setting ILM_SKEW_LIMIT_PS      100]
set insertion_limit [setting ILM_INSERTION_LIMIT_PS 595]

set partitions {
  u_slice0     ilm_slice
  u_slice1     ilm_slice
  u_slice2     ilm_slice
  u_slice3     ilm_slice
  u_expansion  ilm_expansion
}
set rams {fakeram_256x64 fakeram7_256x32 fakeram_256x128}

proc view {level suffix} {
  global view_dir stage
  if {$view_dir ne ""} {
    set file $view_dir/$level.$suffix
  } else {
    set file build/flow/$level/results/asap7/$level/base/$stage.$suffix
  }
  if {![file isfile $file]} {
    error "$file does not exist"
  }
  return $file
}

proc lines_of {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

if {[catch {
  if {$corner ni {slow fast}} {
    error "ILM_CORNER is $corner, not slow or fast"
  }
  if {$mode ni {func shift}} {
    error "ILM_MODE is $mode, not func or shift"
  }
  if {$clocks ni {propagated ideal}} {
    error "ILM_CLOCKS is $clocks, not propagated or ideal"
  }

  # --------------------------------------------------------------------------
  # Libraries
  # --------------------------------------------------------------------------

  set code [dict get {slow SS fast FF} $corner]
  set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach group {AO INVBUF OA SEQ SIMPLE} stamp {211120 220122 211120 220123 211120} {
    foreach flavour {LVT RVT SLVT} {
      set file $lib_dir/asap7sc7p5t_${group}_${flavour}_${code}_nldm_$stamp.lib
      if {[file isfile $file.gz]} {
        set file $file.gz
      }
      if {![file isfile $file]} {
        error "library $file does not exist"
      }
      read_liberty $file
    }
  }
  # The fakerams have a typical view only, which serves both corners
  foreach ram $rams {
    read_liberty $lib_dir/$ram.lib
  }
  set_cmd_units -time ps -capacitance fF

  # --------------------------------------------------------------------------
  # Netlists and parasitics
  # --------------------------------------------------------------------------

  foreach level {ilm_slice ilm_expansion pilica_ilm} {
    read_verilog [view $level v]
  }
  link_design -no_black_boxes pilica_ilm

  set found {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in {ilm_slice ilm_expansion}} {
      lappend found [get_name $cell] $master
    }
  }
  if {[lsort -stride 2 $found] ne [lsort -stride 2 $partitions]} {
    error "partition instances are {$found}, expected {$partitions}"
  }

  # The parasitics of a crossing net are keyed on its top net, so the top's
  # wire and the partition's wire replace each other. The stitched SPEF, read
  # last, gives those nets both.
  set stitch_arguments {}
  foreach {instance level} $partitions {
    lappend stitch_arguments $instance=[view $level spef]
  }
  file mkdir [file dirname $crossing_spef]
  puts [exec python3 scripts/crossing_spef.py [view pilica_ilm spef] {*}$stitch_arguments \
          --output $crossing_spef]

  read_spef [view pilica_ilm spef]
  foreach {instance level} $partitions {
    read_spef -path $instance [view $level spef]
  }
  read_spef $crossing_spef

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------

  set ::clock_tree_built [expr {$clocks eq "propagated"}]
  read_sdc constraints/pilica_ilm.$mode.sdc
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # In the shift mode the top's constraints hold the scan flops' own SE pins
  # at 1, in the partitions too, so that the clock gates pass the clock; a
  # mode that held scan_en itself would time only the ungated flops.
  if {$mode eq "shift"} {
    set held [llength [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]]
    set scan_flops [llength [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]
    if {$held == 0 || $held != $scan_flops} {
      error "shift mode holds $held SE pins of $scan_flops scan flops"
    }
  }

  # The top's SDC holds no fakeram, so the partitions' derate on their typical
  # view is applied here as the partition SDCs apply it
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

  # OpenSTA keeps the port loads that the SDC sets after read_spef out of
  # the reduced parasitics, so the top's nets are read once more
  read_spef [view pilica_ilm spef]
  read_spef $crossing_spef

  # Outputs that drive no net (the tree's dummy loads) count as unannotated
  # drivers in OpenSTA and are left out here
  set annotation [lines_of {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no count: [string range $annotation 0 200]"
  }
  set section ""
  set unannotated {}
  set floating 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set section [expr {$partially eq "" ? "none" : "partial"}]
    } elseif {$section eq "none" && [regexp {^ (\S.*)$} $line -> name]} {
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || $net eq "NULL"} {
          incr floating
        } else {
          lappend unannotated $name
        }
      } elseif {[get_ports -quiet $name] ne ""} {
        lappend unannotated $name
      } else {
        error "unannotated driver $name is neither pin nor port"
      }
    }
  }
  if {[llength $unannotated] + $floating != $listed} {
    error "report_parasitic_annotation listed [expr {[llength $unannotated] + $floating}] of $listed unannotated drivers"
  }

  set problems {}
  set summary [list "parasitics: [llength $unannotated] unannotated and $partial partially\
                     unannotated drivers ($floating outputs drive no net)"]
  if {[llength $unannotated] + $partial > 0} {
    lappend problems "[expr {[llength $unannotated] + $partial}] drivers lack parasitics"
  }

  # --------------------------------------------------------------------------
  # Slack
  # --------------------------------------------------------------------------

  foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    lappend summary [format "%s worst %.1f ps, TNS %.1f ps, %d failing endpoints" \
                       $check $worst $total $violations]
    if {$worst < 0} {
      lappend problems [format "%s slack %.1f ps" $check $worst]
    }
  }

  # The lookup crossing (slice outputs into the expansion partition) by
  # itself, and the paths through a fakeram by themselves: read paths from a
  # macro's clock pin, write paths into its inputs. The fakerams have a
  # typical view only (with the 0.90/1.10 cell derate), so every figure of a
  # path through one is an estimate on that view.
  set lookup_pins [get_pins -quiet u_expansion/lkp*]
  set ram_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
  if {[llength $lookup_pins] == 0} {
    error "no lkp pin on u_expansion"
  }
  if {[llength $ram_cells] != 28} {
    error "[llength $ram_cells] fakeram instances, expected 28"
  }
  set groups [list \
    "lookup crossing" [list -through $lookup_pins] \
    "SRAM read (estimate, typical view)" [list -from $ram_cells] \
    "SRAM write (estimate, typical view)" [list -to $ram_cells]]
  set group_reports {}
  foreach {label selection} $groups {
    foreach side {max min} check {setup hold} {
      set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] == 0} {
        error "no $check path for the $label"
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      lappend summary [format "%s %s worst %.1f ps (%s)" $label $check $slack $endpoint]
      if {$slack < 0} {
        lappend problems [format "%s %s slack %.1f ps" $label $check $slack]
      }
      lappend group_reports $label $side $selection
    }
  }

  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream "flat timing, mode $mode, corner $corner, views [expr {$view_dir eq {} ? $stage : $view_dir}]"
  puts $stream [join $summary \n]
  foreach name [lrange $unannotated 0 49] {
    puts $stream "  unannotated: $name"
  }
  close $stream
  foreach {label side selection} $group_reports {
    set stream [open $report a]
    puts $stream "\n$label, [dict get {max setup min hold} $side]"
    close $stream
    report_checks -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1 >> $report
  }
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -format end -digits 1
    report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
  }

  # --------------------------------------------------------------------------
  # Clock tree
  # --------------------------------------------------------------------------

  if {$clocks eq "ideal"} {
    error "clock tree not judged with ideal clocks; [join $summary {; }]"
  }

  # Latencies are the signoff helper's, midway between the early and the late
  # arrival of each register's active edge. Fakeram clock pins and clock gates
  # are no registers here, as in the clocks check.
  set latencies [::clock_arrival::latencies $rams]
  if {![dict exists $latencies clk]} {
    error "no register is reached by clk"
  }
  set groups {}
  dict for {pin corners} [dict get $latencies clk] {
    set name [get_full_name $pin]
    set owner top
    if {[regexp {^([^/]+)/} $name -> instance] && [dict exists $partitions $instance]} {
      set owner $instance
    }
    set arrival [expr {[lindex [dict values $corners] 0] * 1e12}]
    dict lappend groups $owner [list $arrival $name]
  }

  set earliest {1e30 none}
  set latest   {-1e30 none}
  set stream [open $report a]
  puts $stream "\nregister clock arrival (ps), corner $corner"
  foreach owner [concat top [dict keys $partitions]] {
    if {![dict exists $groups $owner]} {
      error "no register of $owner is reached by clk"
    }
    set sorted [lsort -real -index 0 [dict get $groups $owner]]
    set first [lindex $sorted 0]
    set last  [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $sorted {lindex $entry 0}]] / [llength $sorted]}]
    set line [format "  %-12s %6d registers  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f" \
                $owner [llength $sorted] [lindex $first 0] $mean [lindex $last 0] \
                [expr {[lindex $last 0] - [lindex $first 0]}]]
    puts $line
    puts $stream $line
    if {[lindex $first 0] < [lindex $earliest 0]} { set earliest $first }
    if {[lindex $last 0]  > [lindex $latest 0]}   { set latest $last }
  }
  set skew      [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set insertion [lindex $latest 0]
  set line [format "clock skew %.1f ps (%s to %s), insertion delay %.1f ps" \
              $skew [lindex $earliest 1] [lindex $latest 1] $insertion]
  puts $stream $line
  close $stream

  lappend summary [format "clock skew %.1f ps (limit %s), insertion delay %.1f ps (limit %s)" \
                     $skew $skew_limit $insertion $insertion_limit]
  if {$skew > $skew_limit} {
    lappend problems [format "clock skew %.1f ps over %s ps" $skew $skew_limit]
  }
  if {$insertion > $insertion_limit} {
    lappend problems [format "insertion delay %.1f ps over %s ps" $insertion $insertion_limit]
  }
} message]} {
  puts "FAIL flat timing $mode $corner: $message"
  exit 1
}

foreach line $summary {
  puts "flat timing $mode $corner: $line"
}
if {[llength $problems] > 0} {
  puts "FAIL flat timing $mode $corner: [join $problems {; }] (paths in $report)"
  exit 1
}
puts "PASS flat timing $mode $corner: paths in $report"
