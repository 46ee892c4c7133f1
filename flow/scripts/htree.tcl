# ============================================================================
# htree.tcl : scripted H-tree and local clock trees of the top
# ============================================================================

namespace eval ::htree {
  # Cells of the H-tree, its taps and the top's clock gates
  variable tree_cell BUFx16f_ASAP7_75t_L
  variable tap_cell  BUFx12f_ASAP7_75t_L
  variable gate_cell ICGx4_ASAP7_75t_L

  # Delay that one pad adds to a chain of pads at the slow corner, in ps,
  # measured on this floorplan. The first pad of a chain that drives a
  # spread net is the tap cell, which adds about drive_step.
  variable pad_steps  {BUFx4_ASAP7_75t_L 24 BUFx2_ASAP7_75t_L 15}
  variable drive_step 40
  variable trim_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                       BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

  variable layers  {M6 M7}
  variable corners {slow fast}

  # Wires that the balancing steps read: placement estimates at the tree
  # stage, the global route's wires when the taps are balanced again there
  variable parasitics placement

  # Per tap, what the global route's wires add to the placement estimate
  # (ps, slow corner), while the taps are balanced again there
  variable offsets {}
}

# Parasitics for the balancing steps. On the global route, the edits since
# the last call are routed incrementally first, and a new incremental
# session is opened for the edits that follow.
proc ::htree::estimate {} {
  variable parasitics
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
  } else {
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Units and small helpers
# ----------------------------------------------------------------------------

proc ::htree::microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::htree::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::htree::centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc ::htree::mean {values} {
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc ::htree::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Instance and net names from hierarchical names
proc ::htree::clean {name} {
  set name [string map {\\ ""} $name]
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

proc ::htree::is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc ::htree::sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]]
}

proc ::htree::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------

# The port of the single clock of the SDC
proc ::htree::clock_port {} {
  set clocks [all_clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 950 "The H-tree expects one clock, the SDC has [llength $clocks]"
  }
  set name [get_full_name [get_property [lindex $clocks 0] sources]]
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 951 "Clock source $name is no port of the top"
  }
  return $port
}

proc ::htree::partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    utl::error FLW 952 "No partition in the top"
  }
  return $found
}

# The partition's clock pin has the name of the top's clock port
proc ::htree::clock_pin {inst port} {
  set iterm [$inst findITerm [$port getName]]
  if {$iterm eq "NULL"} {
    utl::error FLW 953 "Partition [$inst getName] has no pin [$port getName]"
  }
  return $iterm
}

proc ::htree::pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    utl::error FLW 954 "Pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
  }
  return [list [microns $x] [microns $y]]
}

# Stations of the tree {name {x y parent}} in um, and the station of each
# partition. The partition over the die centre stands between two columns
# of partitions; each column's channel carries one vertical bar of the H,
# with a level-2 point at the height of every clock pin of the column and
# one at the middle, level with the bar's own buffer. The middle point is
# fed from the other bar, across the centre partition, so that its branch
# is about as long as the bar's own branches (78 against 64 um).
proc ::htree::floorplan {port} {
  variable tree_cell
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [lindex [centre $die] 0]

  set centre_partition ""
  set columns {west {} east {}}
  foreach inst [partitions] {
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $middle && [microns [$box xMax]] > $middle} {
      set centre_partition $inst
    }
  }
  if {$centre_partition eq ""} {
    utl::error FLW 955 "No partition over the die centre"
  }
  set inner [$centre_partition getBBox]
  foreach inst [partitions] {
    if {$inst eq $centre_partition} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= [$inner xMin]} {
      dict lappend columns west $inst
    } elseif {[$box xMin] >= [$inner xMax]} {
      dict lappend columns east $inst
    } else {
      utl::error FLW 956 "Partition [$inst getName] overlaps the centre column"
    }
  }

  set stations {}
  set served {}
  set port_box [$port getBBox]
  set core [$block getCoreArea]
  set width [microns [[[ord::get_db] findMaster $tree_cell] getWidth]]
  dict set stations root [list [expr {[microns [$core xMin]] + $width}] [lindex [centre $port_box] 1] ""]

  foreach column {west east} {
    set members [dict get $columns $column]
    if {[llength $members] < 2} {
      utl::error FLW 957 "The $column column holds [llength $members] partitions, the H-tree needs two"
    }
    if {$column eq "west"} {
      set edge [tcl::mathfunc::max {*}[lmap inst $members {microns [[$inst getBBox] xMax]}]]
      set x [expr {($edge + [microns [$inner xMin]]) / 2}]
    } else {
      set edge [tcl::mathfunc::min {*}[lmap inst $members {microns [[$inst getBBox] xMin]}]]
      set x [expr {([microns [$inner xMax]] + $edge) / 2}]
    }
    set heights [lmap inst $members {lindex [pin_location [clock_pin $inst $port]] 1}]
    set y [mean $heights]
    dict set stations $column [list $x $y root]
    dict set stations centre_$column [list $x $y [dict get {west east east west} $column]]
    foreach inst $members height $heights {
      set name [expr {$height > $y ? "north" : "south"}]_$column
      if {[dict exists $stations $name]} {
        utl::error FLW 958 "Two partitions of the $column column share station $name"
      }
      dict set stations $name [list $x $height $column]
      dict set served [$inst getName] $name
    }
  }

  # The centre partition takes the middle station on the side of its pin
  lassign [pin_location [clock_pin $centre_partition $port]] x y
  set side [expr {$x - [microns [$inner xMin]] < [microns [$inner xMax]] - $x ? "west" : "east"}]
  dict set served [$centre_partition getName] centre_$side
  return [list $stations $served]
}

# Stations that drive taps
proc ::htree::tap_stations {stations} {
  set found {}
  dict for {name station} $stations {
    if {[lindex $station 2] in {west east}} {
      lappend found $name
    }
  }
  return $found
}

proc ::htree::nearest {stations names point} {
  set best ""
  set best_distance 1e30
  foreach name $names {
    set distance [distance $point [lrange [dict get $stations $name] 0 1]]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Clock gates by side
# ----------------------------------------------------------------------------

# A clock gate whose registers lie nearer to more than one local tap is
# cloned, one copy for each further tap, and each copy drives the registers
# nearest to its tap. The descriptor stages' gates each drive 512 registers
# spread over the south strip and both channels: the tree builder put the
# south stage's tree root at the middle of its registers, over the
# expansion partition, and legalization took it to the east channel, 76 um
# from its gate (trial RT3: hold -198.7 ps at global route). The copies
# share the gate's clock, enable and test enable, so the registers see the
# same gated clock. A copy stands on the register of its group nearest to
# the group's middle, and legalization follows. Groups under MIN registers
# stay with the gate.
proc ::htree::split_gates {{min 16}} {
  set block [ord::get_db_block]
  lassign [floorplan [clock_port]] stations served
  set names [tap_stations $stations]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set home [nearest $stations $names [centre [$inst getBBox]]]
    set groups {}
    set total 0
    foreach iterm [$output getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      dict lappend groups [nearest $stations $names [centre [[$iterm getInst] getBBox]]] $iterm
      incr total
    }
    set split 0
    dict for {station members} $groups {
      if {$station eq $home || [llength $members] < $min} {
        continue
      }
      # The copy, on the same inputs
      set name [$inst getName]_$station
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
          continue
        }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
      [$copy findITerm VDD] connect [$block findNet VDD]
      [$copy findITerm VSS] connect [$block findNet VSS]
      set gclk [odb::dbNet_create $block [$output getName]_$station]
      $gclk setSigType CLOCK
      [$copy findITerm GCLK] connect $gclk
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $gclk
      }

      # On the register nearest to the group's middle
      set middle [centroid $members]
      set best ""
      set best_distance 1e30
      foreach iterm $members {
        set distance [distance $middle [centre [[$iterm getInst] getBBox]]]
        if {$distance < $best_distance} {
          set best [$iterm getInst]
          set best_distance $distance
        }
      }
      lassign [$best getLocation] x y
      $copy setOrient [$best getOrient]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      utl::info FLW 978 [format "%s: %d of %d registers to the copy %s at (%.2f, %.2f)" \
        [$inst getName] [llength $members] $total $name [microns $x] [microns $y]]
      incr copies
      set split 1
    }
    incr gates $split
  }
  utl::info FLW 979 "$copies copies of $gates clock gates, one for each further local tap"
}

# The local trees' buffers, leaves first, each onto the site of the cell
# nearest to the middle of its driver and loads. The tree builder puts a
# buffer at the middle of its loads, which for a tree spread over the south
# strip and a channel lies over a partition, and legalization then takes it
# to a channel far from both: in trial RT4 the south descriptor tree's root
# and both second-level buffers stood at x 146.3 um while its gate and
# leaves stood at x 70, and a 95 fF net gave 622 ps of slew at a leaf (hold
# -169.7 ps at global route). A cell of the net always stands where cells
# can stand, and legalization then moves the buffer only by a few sites.
proc ::htree::settle_local_buffers {} {
  set block [ord::get_db_block]
  set pending {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set pending [$inst getName] $inst
    }
  }
  set moved 0
  set farthest 0.0
  while {[dict size $pending]} {
    set ready {}
    dict for {name inst} $pending {
      set output [[$inst findITerm Y] getNet]
      set loads {}
      set waiting 0
      foreach iterm [$output getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        if {[dict exists $pending [[$iterm getInst] getName]]} {
          set waiting 1
          break
        }
        lappend loads [$iterm getInst]
      }
      if {!$waiting} {
        lappend ready $name $inst $loads
      }
    }
    if {![llength $ready]} {
      utl::error FLW 992 "Local tree buffers drive each other in a loop"
    }
    foreach {name inst loads} $ready {
      dict unset pending $name
      set cells $loads
      set source [driver [[$inst findITerm A] getNet]]
      if {$source ne ""} {
        lappend cells [$source getInst]
      }
      if {![llength $cells]} {
        continue
      }
      set points [lmap cell $cells {centre [$cell getBBox]}]
      set middle [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
      set best ""
      set best_distance 1e30
      foreach cell $cells point $points {
        set distance [distance $middle $point]
        if {$distance < $best_distance} {
          set best $cell
          set best_distance $distance
        }
      }
      set from [centre [$inst getBBox]]
      lassign [$best getLocation] x y
      $inst setLocation $x $y
      set step [distance $from [centre [$inst getBBox]]]
      if {$step > 1.0} {
        incr moved
        set farthest [expr {max($farthest, $step)}]
      }
    }
  }
  utl::info FLW 993 [format "%d local tree buffers moved onto their nets, the farthest by %.1f um" $moved $farthest]
}

# ----------------------------------------------------------------------------
# Building the H-tree
# ----------------------------------------------------------------------------

# Buffer centred on a point, driving clknet_NAME
proc ::htree::add_buffer {master name x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 959 "No master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net

  # global_connect passes over the fixed, dont_touch tree cells later
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setOrient R0
  $inst setLocation [dbu [expr {$x - [microns [$cell getWidth]] / 2}]] \
                    [dbu [expr {$y - [microns [$cell getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  return $net
}

# Creates the H-tree from the clock port to one tap for every partition and
# one for the local tree of every station, which takes the clock gates and
# free registers nearest to it. Returns the nets that the tree builder is to
# build: the local taps' nets and every net behind a clock gate.
proc ::htree::build {} {
  variable tree_cell
  variable tap_cell
  set block [ord::get_db_block]
  set port [clock_port]
  set clock_net [$port getNet]
  lassign [floorplan $port] stations served

  # Sinks of the clock net before the tree
  set partition_pins {}
  set local_pins {}
  set gates 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend partition_pins $iterm
    } else {
      lappend local_pins $iterm
      incr gates [is_gate $inst]
    }
  }
  utl::info FLW 960 [format "Clock net %s: %d partition pins, %d clock gates, %d free registers" \
    [$clock_net getName] [llength $partition_pins] $gates [expr {[llength $local_pins] - $gates}]]

  # Root, bars and level-2 points, parents first
  set nets [dict create "" $clock_net]
  foreach level {{root} {west east} {}} {
    dict for {name station} $stations {
      lassign $station x y parent
      set is_level [expr {[llength $level] ? $name in $level : $parent in {west east}}]
      if {!$is_level} {
        continue
      }
      # Each station is fed by a driver of its own at its parent, so that
      # every branch is one wire from one driver to one load. With the bar
      # buffers driving three branches of 62 to 83 um on one net, the
      # global route's topology of that net gave the taps 57 ps of spread
      # where the placement estimate had given 12 (trial RT5: htree_west
      # to htree_north_west 110 ps, htree_east to htree_south_east 46 ps,
      # slow corner), and the local trees behind the late taps missed
      # hold at the input ports by up to 105 ps.
      set input [dict get $nets $parent]
      if {$parent ne ""} {
        lassign [dict get $stations $parent] parent_x parent_y
        set input [add_buffer $tree_cell htree_branch_$name $parent_x $parent_y $input]
      }
      set net [add_buffer $tree_cell htree_$name $x $y $input]
      dict set nets $name $net
      utl::info FLW 961 [format "htree_%-12s at (%.3f, %.3f) from %s" $name $x $y \
        [expr {$parent eq "" ? [$clock_net getName] : "htree_$parent"}]]
    }
  }

  # Partition taps next to their pins, in the channel
  set width [microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    lassign [pin_location $iterm] x y
    set box [$inst getBBox]
    set side [expr {$x - [microns [$box xMin]] < [microns [$box xMax]] - $x ? -1 : 1}]
    set x [expr {$x + $side * ($width / 2 + 0.4)}]
    set net [add_buffer $tap_cell htree_tap_[clean [$inst getName]] $x $y \
      [dict get $nets [dict get $served [$inst getName]]]]
    $iterm disconnect
    $iterm connect $net
  }

  # Local taps beside their station, two rows below it
  set names [tap_stations $stations]
  set groups {}
  foreach iterm $local_pins {
    dict lappend groups [nearest $stations $names [centre [[$iterm getInst] getBBox]]] $iterm
  }
  set local {}
  dict for {station members} $groups {
    lassign [dict get $stations $station] x y
    set net [add_buffer $tap_cell htree_tap_$station $x [expr {$y - 0.54}] [dict get $nets $station]]
    set count 0
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $net
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        incr count
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend local $output
        }
      }
    }
    lappend local $net
    utl::info FLW 962 [format "htree_tap_%-12s %d clock gates, %d free registers" \
      $station $count [expr {[llength $members] - $count}]]
  }

  # The port now drives the root alone
  foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "htree_root"} {
      utl::error FLW 963 "[[$iterm getInst] getName] is still on [$clock_net getName]"
    }
  }
  return [lmap net $local {$net getName}]
}

# The H-tree's own cells and nets, from the root to the taps
proc ::htree::tree_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match htree_* [$inst getName]] && ![string match htree_pad_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc ::htree::tree_nets {} {
  set found {}
  foreach inst [tree_insts] {
    lappend found [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  }
  return [lsort -unique $found]
}

proc ::htree::fix {} {
  foreach inst [tree_insts] {
    $inst setPlacementStatus FIRM
  }
}

# The clock gates hold their placed sites while the tree builder runs. The
# builder moves a gate to the middle of its registers, which can lie over a
# partition, and legalization then takes it to the nearest channel: in
# trial RT2 the south descriptor stage's gate went from (70.3, 51.6) to
# (109.3, 54.3) and then (146.3, 52.9) um, 76 um from the south-west tap
# that had taken it by its placed site, and the tap's wire to it gave 633 ps
# of slew and hold -255.7 ps at global route. STATUS is FIRM or PLACED.
proc ::htree::hold_gates {status} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_gate $inst]} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Taps and latencies
# ----------------------------------------------------------------------------

# {tap {kind pin}}: a partition tap is measured at the partition clock pin,
# a local tap at its own output
proc ::htree::taps {} {
  set found {}
  foreach inst [tree_insts] {
    if {![string match htree_tap_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set kind local
    set pin $output
    foreach iterm [[$output getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set kind partition
        set pin $iterm
      }
    }
    dict set found [$inst getName] [list $kind $pin]
  }
  return $found
}

# Clock arrival at a pin, {corner ps}, midway between early and late
proc ::htree::arrival {iterm} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    dict for {corner seconds} $corners {
      dict set found $corner [expr {$seconds * 1e12}]
    }
  }
  return $found
}

# {tap branch}: the tap above a register clock pin and the clock gate of
# its branch ("free" for an ungated register); "" when no tap is above it
proc ::htree::place_in_tree {iterm cache_name} {
  upvar 1 $cache_name cache
  set visited {}
  set net [$iterm getNet]
  set found ""
  while {$net ne "NULL" && [llength $visited] < 64} {
    set name [$net getName]
    if {[dict exists $cache $name]} {
      set found [dict get $cache $name]
      break
    }
    set output [driver $net]
    if {$output eq ""} {
      break
    }
    lappend visited $name
    set inst [$output getInst]
    if {[string match htree_tap_* [$inst getName]]} {
      set found [list [$inst getName] free]
      break
    }
    set gate [is_gate $inst]
    set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    if {$gate} {
      # Everything above a gate is the gate's own branch
      set tap [lindex [place_in_tree $input cache] 0]
      set found [expr {$tap eq "" ? "" : [list $tap [$inst getName]]}]
      break
    }
    set net [$input getNet]
  }
  foreach name $visited {
    dict set cache $name $found
  }
  return $found
}

# {tap {branch {corner {ps ...}}}}: register clock arrivals by local tree
# and branch, and the register clock pins of each branch
proc ::htree::register_arrivals {pins_name} {
  upvar 1 $pins_name pins_of
  set cache {}
  set found {}
  set pins_of {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set place [place_in_tree $iterm cache]
      if {$place eq ""} {
        continue
      }
      lassign $place tap branch
      dict lappend pins_of "$tap $branch" $iterm
      dict for {corner seconds} $corners {
        set values {}
        if {[dict exists $found $tap $branch $corner]} {
          set values [dict get $found $tap $branch $corner]
        }
        lappend values [expr {$seconds * 1e12}]
        dict set found $tap $branch $corner $values
      }
    }
  }
  return $found
}

# {tap {kind arrival {corner ps} latency {corner ps} registers n branches
# {branch {corner ps}}}}: mean register latency of each local tree and of
# each of its branches, counted from the tap
proc ::htree::measure {} {
  set arrivals [register_arrivals pins]
  set found {}
  dict for {tap entry} [taps] {
    lassign $entry kind pin
    set at [arrival $pin]
    set latency {}
    set skew {}
    set branches {}
    set all {}
    if {[dict exists $arrivals $tap]} {
      dict for {branch corners} [dict get $arrivals $tap] {
        dict for {corner values} $corners {
          dict set branches $branch $corner [expr {[mean $values] - [dict get $at $corner]}]
          dict lappend all $corner {*}$values
        }
      }
      dict for {corner values} $all {
        dict set latency $corner [expr {[mean $values] - [dict get $at $corner]}]
        dict set skew $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      }
    }
    set count [expr {[dict size $all] ? [llength [lindex [dict values $all] 0]] : 0}]
    dict set found $tap [list kind $kind arrival $at latency $latency skew $skew registers $count \
      branches $branches]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Padding the local trees
# ----------------------------------------------------------------------------

# The pad whose step brings a gap nearest to zero, "" when none improves
# it; without overshoot, only a step that stays short of the gap
proc ::htree::pad_cell {gap {overshoot 1}} {
  variable pad_steps
  set best ""
  set best_error [expr {abs($gap)}]
  dict for {cell step} $pad_steps {
    set error [expr {abs($gap - $step)}]
    if {$error < $best_error && ($overshoot || $step <= $gap)} {
      set best $cell
      set best_error $error
    }
  }
  return $best
}

proc ::htree::centroid {iterms} {
  set points [lmap iterm $iterms {centre [[$iterm getInst] getBBox]}]
  return [list [mean [lmap point $points {lindex $point 0}]] [mean [lmap point $points {lindex $point 1}]]]
}

# Inserts a pad ahead of a group of pins on one net and returns its input
proc ::htree::insert_pad {cell pins name {location ""}} {
  if {$location eq ""} {
    set location [centroid $pins]
    if {[llength $pins] == 1 && [string match htree_pad_* [[[lindex $pins 0] getInst] getName]]} {
      lassign $location x y
      set location [list $x [expr {$y + 0.27}]]
    }
  }
  insert_buffer -buffer_cell $cell -load_pins [lmap iterm $pins {sta_pin $iterm}] \
    -location $location -buffer_name $name -net_name $name
  set pad [[driver [[lindex $pins 0] getNet]] getInst]
  if {[[$pad getMaster] getName] ne $cell} {
    utl::error FLW 967 "No pad $name ahead of [[[lindex $pins 0] getInst] getName]"
  }
  return [$pad findITerm A]
}

# The taps to one arrival at the slow corner. The clock port stands on the
# west edge, so the taps of the east column arrived about 15 ps after the
# west column's (tree stage of trial TP1, 160.0 to 185.7 ps). Each tap that
# is more than 5 ps early gets a pad ahead of its buffer, against the
# latest tap before balancing, and the new pads then try every trim cell
# and keep the one that brings their tap nearest. A pad's step depends on
# the tap buffer that it drives, so the pad steps of the local trees do
# not serve here.
proc ::htree::tap_arrivals {} {
  variable offsets
  register_arrivals pins
  set at {}
  dict for {tap entry} [taps] {
    set arrival [arrival [lindex $entry 1]]
    if {![dict exists $arrival slow]} {
      utl::error FLW 976 "No clock arrival at the slow corner at tap $tap ([lindex $entry 0])"
    }
    set offset [expr {[dict exists $offsets $tap] ? [dict get $offsets $tap] : 0.0}]
    dict set at $tap [expr {[dict get $arrival slow] + $offset}]
  }
  return $at
}

proc ::htree::balance_taps {} {
  variable trim_cells
  foreach cell $trim_cells {
    unset_dont_use [get_lib_cells $cell]
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set heads {}
  set counts {}
  for {set round 1} {$round <= 3} {incr round} {
    set at [tap_arrivals]
    if {$round == 1} {
      set latest [tcl::mathfunc::max {*}[dict values $at]]
    }
    set added {}
    dict for {tap value} $at {
      set gap [expr {$latest - $value}]
      utl::info FLW 975 [format "Tap round %d, %s: %.1f ps, %.1f ps early" $round $tap $value $gap]
      if {$gap <= 5.0} {
        continue
      }
      if {[dict exists $heads $tap]} {
        set loads [list [dict get $heads $tap]]
      } else {
        set loads [list [[$block findInst $tap] findITerm A]]
      }
      dict incr counts $tap
      set name htree_feed_[string range $tap 10 end]_[dict get $counts $tap]
      set input [insert_pad [lindex $trim_cells 0] $loads $name]
      dict set heads $tap $input
      dict set added $tap [$input getInst]
    }
    if {[dict size $added] == 0} {
      return
    }
    detailed_placement

    # Trim cells for this round's pads
    set best {}
    foreach cell $trim_cells {
      dict for {tap inst} $added {
        $inst swapMaster [$db findMaster $cell]
      }
      estimate
      set now [tap_arrivals]
      dict for {tap inst} $added {
        set error [expr {abs($latest - [dict get $now $tap])}]
        if {![dict exists $best $tap] || $error < [lindex [dict get $best $tap] 1]} {
          dict set best $tap [list $cell $error]
        }
      }
    }
    dict for {tap inst} $added {
      $inst swapMaster [$db findMaster [lindex [dict get $best $tap] 0]]
    }
    detailed_placement
    estimate
  }
}

# {tap {branch ps}}: mean latency of each branch from its tap, slow corner
proc ::htree::branch_means {pins_name} {
  upvar 1 $pins_name pins
  set arrivals [register_arrivals pins]
  set at {}
  dict for {tap entry} [taps] {
    dict set at $tap [dict get [arrival [lindex $entry 1]] slow]
  }
  set found {}
  dict for {tap branches} $arrivals {
    dict for {branch corners} $branches {
      dict set found $tap $branch [expr {[mean [dict get $corners slow]] - [dict get $at $tap]}]
    }
  }
  return $found
}

# The last pad of every branch tries each trim cell in turn and keeps the
# one that brings its branch nearest to the target
proc ::htree::trim_branches {heads target} {
  variable trim_cells
  set db [ord::get_db]
  set pads {}
  dict for {key inputs} $heads {
    if {![string match "* root" $key]} {
      dict set pads $key [lmap input $inputs {$input getInst}]
    }
  }
  foreach cell $trim_cells {
    unset_dont_use [get_lib_cells $cell]
  }
  set best {}
  foreach cell $trim_cells {
    dict for {key insts} $pads {
      foreach inst $insts {
        $inst swapMaster [$db findMaster $cell]
      }
    }
    estimate
    dict for {tap branches} [branch_means pins] {
      dict for {branch value} $branches {
        set key "$tap $branch"
        if {![dict exists $pads $key]} {
          continue
        }
        set error [expr {abs($value - $target)}]
        if {![dict exists $best $key] || $error < [lindex [dict get $best $key] 1]} {
          dict set best $key [list $cell $error]
        }
      }
    }
  }
  dict for {key choice} $best {
    foreach inst [dict get $pads $key] {
      $inst swapMaster [$db findMaster [lindex $choice 0]]
    }
  }
  detailed_placement
  estimate
  utl::info FLW 973 "Last pads of [dict size $best] branches trimmed"
}

# Every local tree is brought to the target latency at the slow corner in
# two steps. Pads at the tree's root, next to its first stage, bring the
# latest branch to the target; pads at the root of every other branch (the
# clock gate's input, or the free registers' net) then bring that branch to
# the target as well. The tree builder balances nothing across the nets it
# is given, so the branches differ by up to 200 ps before this.
#
# The first pad of a chain that drives a spread net is the tap cell. Later
# pads go in ahead of the chain's first and drive one pad input alone, so
# that each adds a known step.
proc ::htree::pad_local_trees {target tolerance} {
  variable pad_steps
  variable drive_step
  variable tap_cell
  foreach cell [dict keys $pad_steps] {
    unset_dont_use [get_lib_cells $cell]
  }
  set block [ord::get_db_block]
  set heads {}
  set counts {}
  set long {}
  for {set round 1} {$round <= 40} {incr round} {
    set arrivals [register_arrivals pins]
    set at {}
    dict for {tap entry} [taps] {
      dict set at $tap [dict get [arrival [lindex $entry 1]] slow]
    }
    set padded 0
    dict for {tap branches} $arrivals {
      set means {}
      dict for {branch corners} $branches {
        dict set means $branch [expr {[mean [dict get $corners slow]] - [dict get $at $tap]}]
      }
      set latest [tcl::mathfunc::max {*}[dict values $means]]
      set earliest [tcl::mathfunc::min {*}[dict values $means]]
      utl::info FLW 968 [format "Round %d, %s: branches %.1f to %.1f ps from the tap" \
        $round $tap $earliest $latest]

      # Root first, then the branches. The root stops short of the target
      # by twice the tolerance, since a pad's step varies with its place;
      # the branch pads make up the rest.
      set gap [expr {$target - $latest}]
      set key "$tap root"
      if {[dict exists $heads $key]} {
        set cell [pad_cell [expr {$gap - 2 * $tolerance}] 0]
      } else {
        set cell [expr {$gap > $drive_step ? $tap_cell : ""}]
      }
      if {$cell ne ""} {
        if {[dict exists $heads $key]} {
          set loads [list [dict get $heads $key]]
        } else {
          set loads {}
          foreach iterm [[[[$block findInst $tap] findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
              lappend loads $iterm
            }
          }
        }
        dict incr counts $tap
        set name htree_pad_[string range $tap 10 end]_[dict get $counts $tap]
        dict set heads $key [insert_pad $cell $loads $name [centre [[$block findInst $tap] getBBox]]]
        set padded 1
        continue
      }
      if {$gap < -$tolerance && $tap ni $long} {
        utl::warn FLW 964 [format "%s: latest branch %.1f ps over the target" $tap [expr {-$gap}]]
        lappend long $tap
      }

      dict for {branch value} $means {
        set gap [expr {$target - $value}]
        set key "$tap $branch"
        if {[dict exists $heads $key]} {
          set cell [pad_cell $gap]
          set groups [lmap head [dict get $heads $key] {list $head}]
        } else {
          # Branch roots: the gate's clock pin, or the free registers by net
          if {$branch eq "free"} {
            set by_net {}
            foreach iterm [dict get $pins $key] {
              dict lappend by_net [[$iterm getNet] getName] $iterm
            }
            set groups [dict values $by_net]
            set cell [expr {$gap > $drive_step ? $tap_cell : [pad_cell $gap]}]
          } else {
            set groups [list [list [[$block findInst $branch] findITerm CLK]]]
            set cell [pad_cell $gap]
          }
        }
        if {$gap <= $tolerance || $cell eq ""} {
          continue
        }
        set inputs {}
        foreach group $groups {
          dict incr counts $tap
          lappend inputs [insert_pad $cell $group htree_pad_[string range $tap 10 end]_[dict get $counts $tap]]
        }
        dict set heads $key $inputs
        set padded 1
      }
    }
    if {!$padded} {
      trim_branches $heads $target
      dict for {tap count} $counts {
        utl::info FLW 965 "$tap: $count pad buffers"
      }
      return $counts
    }
    # Measured on legal places: pads stacked on one point move apart
    detailed_placement
    estimate
  }
  utl::error FLW 966 "Local tree padding does not converge"
}

# ----------------------------------------------------------------------------
# Protection and routing layers
# ----------------------------------------------------------------------------

# The global router keeps clock nets that drive no register (the H-tree and
# the local trees' upper levels) to its clock layers, and routes the leaf
# nets on the signal layers. It has no layer range of its own for a net, so
# the local trees' upper levels share the H-tree's layers.
proc ::htree::assign_layers {} {
  variable layers
  set tree [tree_nets]
  foreach net $tree {
    $net setSigType CLOCK
  }
  set_routing_layers -clock [join $layers -]
  utl::info FLW 970 "Clock nets that drive no register, the [llength $tree] H-tree nets among them, on [join $layers -]"
}

proc ::htree::protect {} {
  set insts [tree_insts]
  set nets [tree_nets]
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  utl::info FLW 971 "[llength $insts] H-tree cells and [llength $nets] nets set dont_touch"
}

proc ::htree::unprotect {} {
  foreach inst [tree_insts] {
    $inst setDoNotTouch 0
  }
  foreach net [tree_nets] {
    $net setDoNotTouch 0
  }
}

# The taps to one arrival again on the global route's wires. The router
# takes some H-tree branches far round the congested channels: in trial
# RT6 the branch to the north-west station ran 259 um for a distance of
# 62 um, and the taps that the tree stage had brought within 8.3 ps spread
# over 64.2 ps at the slow corner. Each tap's arrival on the routed wires
# is taken less its arrival on the placement estimate as an offset, and the
# taps are balanced on the estimate plus their offsets, as at the tree
# stage; the new feed nets are routed once at the end. Balanced on the
# routed wires themselves, every feed buffer set off an incremental global
# route of its own, and the first had not ended after 20 minutes (trial
# RT7).
proc ::htree::balance_at_global_route {} {
  variable offsets
  unprotect
  set routed [tap_arrivals]
  global_route -start_incremental
  detailed_placement
  estimate_parasitics -placement
  set estimated [tap_arrivals]
  set offsets {}
  dict for {tap value} $routed {
    dict set offsets $tap [expr {$value - [dict get $estimated $tap]}]
    utl::info FLW 1002 [format "%s: %.1f ps routed, %.1f ps estimated" $tap $value [dict get $estimated $tap]]
  }
  balance_taps
  set offsets {}
  fix
  assign_layers
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  protect
}

# ----------------------------------------------------------------------------
# Balancing the taps on the routed wires
# ----------------------------------------------------------------------------

# The same cell in the next faster (faster = 1) or slower threshold
# flavour, "" at either end. SLVT is the fastest, RVT the slowest.
proc ::htree::flavour_variant {master faster} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> family flavour]} {
    return ""
  }
  set order {R L SL}
  set at [expr {[lsearch $order $flavour] + ($faster ? 1 : -1)}]
  if {$at < 0 || $at >= [llength $order]} {
    return ""
  }
  set name ${family}_ASAP7_75t_[lindex $order $at]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# {tap {corner ps}} at every corner, as the tap report reads them
proc ::htree::routed_taps {} {
  # The arrivals are read from the timing graph, which a swap leaves stale
  sta::find_timing_cmd 0
  set found {}
  dict for {tap entry} [taps] {
    dict set found $tap [arrival [lindex $entry 1]]
  }
  return $found
}

# A threshold swap of a tree cell, which the tree's protection leaves
# dont_touch
proc ::htree::swap_flavour {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $held
}

# Largest spread of the taps over the corners, ps
proc ::htree::worst_spread {found} {
  variable corners
  set worst 0.0
  foreach corner $corners {
    set values [lmap {tap at} $found {dict get $at $corner}]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
  }
  return $worst
}

# Sum over the corners of the taps' squared distances from their mean, ps2
proc ::htree::tap_scatter {found} {
  variable corners
  set sum 0.0
  foreach corner $corners {
    set values [lmap {tap at} $found {dict get $at $corner}]
    set middle [mean $values]
    foreach value $values {
      set sum [expr {$sum + ($value - $middle) ** 2}]
    }
  }
  return $sum
}

# The taps brought together on the routed wires by threshold swaps of the
# cells that belong to one tap alone (its tap buffer and feed buffers). A
# swap keeps the footprint, so no wire is routed again. Each round tries,
# for every tap, the swaps that move it toward the taps' mean at the slow
# corner (a faster flavour for a late tap, a slower one for an early tap),
# and keeps the one that lowers the taps' scatter about their means at both
# corners most; the rounds end once the worst spread is within the target
# or no swap helps. The spread alone does not serve as the measure, since
# two taps often share the extreme. After detailed routing the west taps
# came about 13 ps later than at global route and the expansion and
# centre-west taps about 9 ps earlier (run RT8: 26.2 ps at SS, 12.2 ps at
# FF; RT9: 23.1 and 10.9 ps).
proc ::htree::balance_routed_taps {target {rounds 60}} {
  variable corners
  lassign $corners slow
  set block [ord::get_db_block]
  set own {}
  dict for {tap entry} [taps] {
    set suffix [string range $tap 10 end]
    set cells [list [$block findInst $tap]]
    foreach inst [tree_insts] {
      if {[string match htree_feed_${suffix}_* [$inst getName]]} {
        lappend cells $inst
      }
    }
    dict set own $tap $cells
  }
  set found [routed_taps]
  set spread [worst_spread $found]
  set scatter [tap_scatter $found]
  utl::info FLW 1020 [format "Routed taps before the swaps: worst spread %.1f ps (target %.1f)" $spread $target]
  set swaps 0
  for {set round 1} {$round <= $rounds && $spread > $target} {incr round} {
    set middle [mean [lmap {tap at} $found {dict get $at $slow}]]
    set best ""
    set best_scatter $scatter
    dict for {tap at} $found {
      set faster [expr {[dict get $at $slow] > $middle}]
      foreach inst [dict get $own $tap] {
        set was [[$inst getMaster] getName]
        set other [flavour_variant $was $faster]
        if {$other eq ""} {
          continue
        }
        swap_flavour $inst $other
        set trial [tap_scatter [routed_taps]]
        swap_flavour $inst $was
        if {$trial < $best_scatter - 2.0} {
          set best [list $inst $was $other]
          set best_scatter $trial
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst was other
    swap_flavour $inst $other
    incr swaps
    set found [routed_taps]
    set spread [worst_spread $found]
    set scatter [tap_scatter $found]
    utl::info FLW 1021 [format "Tap swap %d: %s %s to %s, worst spread %.1f ps" $swaps [$inst getName] $was $other $spread]
  }
  foreach corner $corners {
    set values [lmap {tap at} $found {dict get $at $corner}]
    utl::info FLW 1022 [format "Routed taps after %d swaps at %s: %.1f to %.1f ps, spread %.1f ps" $swaps $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  return $swaps
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc ::htree::write_reports {csv text target {timing {}}} {
  variable corners
  lassign $corners slow fast
  set found [measure]

  set stream [open $csv w]
  puts $stream "tap,corner,arrival_ps"
  dict for {tap entry} $found {
    foreach corner $corners {
      puts $stream [format "%s,%s,%.1f" $tap $corner [dict get $entry arrival $corner]]
    }
  }
  close $stream

  set stream [open $text w]
  puts $stream "H-tree taps of [[ord::get_db_block] getName]"
  puts $stream ""
  puts $stream "Clock arrival in ps from the clk port, midway between early and late, at the"
  puts $stream "partition clock pin for a partition tap and at the tap buffer's output for a"
  puts $stream "local tree (the CSV holds these). The arrival at the tap buffer's input shows"
  puts $stream "the H-tree alone, without the tap's own load."
  puts $stream ""
  puts $stream [format "%-36s %-10s %8s %8s %10s %10s" tap kind {*}$corners "in $slow" "in $fast"]
  set inputs {}
  dict for {tap entry} $found {
    set at [arrival [[[ord::get_db_block] findInst $tap] findITerm A]]
    dict set inputs $tap $at
    puts $stream [format "%-36s %-10s %8.1f %8.1f %10.1f %10.1f" $tap [dict get $entry kind] \
      {*}[lmap corner $corners {dict get $entry arrival $corner}] \
      {*}[lmap corner $corners {dict get $at $corner}]]
  }
  puts $stream ""
  puts $stream [format "%-8s %-22s %10s %10s %10s" corner taps earliest latest spread]
  foreach corner $corners {
    foreach {label kinds} {"all, at the tree" {partition local} "local, at the tree" {local} "all, at the tap input" {}} {
      set values {}
      dict for {tap entry} $found {
        if {![llength $kinds]} {
          lappend values [dict get $inputs $tap $corner]
        } elseif {[dict get $entry kind] in $kinds} {
          lappend values [dict get $entry arrival $corner]
        }
      }
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $stream [format "%-8s %-22s %10.1f %10.1f %10.1f" $corner $label $low $high [expr {$high - $low}]]
    }
  }
  puts $stream ""
  puts $stream [format "Local trees: mean register latency from the tap in ps, target %.1f at slow" $target]
  puts $stream ""
  puts $stream "The skew columns give the spread of the tree's register arrivals."
  puts $stream ""
  puts $stream [format "%-36s %9s %8s %8s %8s %10s %10s" tree registers {*}$corners "off" \
    "skew $slow" "skew $fast"]
  dict for {tap entry} $found {
    if {[dict get $entry kind] ne "local"} {
      continue
    }
    if {![dict get $entry registers]} {
      puts $stream [format "%-36s %9d %8s %8s %8s %10s %10s" $tap 0 - - - - -]
      continue
    }
    set latency [dict get $entry latency]
    puts $stream [format "%-36s %9d %8.1f %8.1f %+8.1f %10.1f %10.1f" $tap [dict get $entry registers] \
      {*}[lmap corner $corners {dict get $latency $corner}] [expr {[dict get $latency $slow] - $target}] \
      {*}[lmap corner $corners {dict get $entry skew $corner}]]
  }
  if {[llength $timing]} {
    puts $stream ""
    puts $stream "Timing after repair, ps"
    puts $stream ""
    puts $stream [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner $corners {
      puts $stream [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner {*}[dict get $timing $corner]]
    }
  }
  close $stream
  return $found
}

# {corner {setup_wns setup_tns hold_wns hold_tns}} in ps
proc ::htree::timing_summary {} {
  variable corners
  set found {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
                     [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
    }
    dict set found $corner $values
  }
  return $found
}
