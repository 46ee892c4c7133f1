# ============================================================================
# clock.tcl : procedures of the clock-tree hooks, every level
# ============================================================================

# Macro clock pins taken off the tree before it is built: {iterm net} pairs.
# The hooks before and after the tree share one session.
namespace eval ::ilm_clock {
  if {![info exists ::ilm_clock::detached]} {
    variable detached {}
    variable pad_count 0
    variable macro_buffer BUFx4_ASAP7_75t_L
    # Tree levels between a register leaf and the net that clocks a macro
    variable macro_lift 2
  }
}

# Clock buffers and inverters of the tree, by master name
proc ::ilm_clock::is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {^(BUF|CLKBUF|INV|HB)} $master]
}

# The RTL's clock gates are the kit's smallest. Each drives the root of a
# tree over its stage, so it is sized up before the tree is built.
proc ::ilm_clock::size_gates {master} {
  set count 0
  set target [[ord::get_db] findMaster $master]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
      $inst swapMaster $target
      incr count
    }
  }
  utl::info FLW 935 "$count clock gates sized to $master"
}

# The SRAM clock pins leave the net before clock_tree_synthesis, which would
# otherwise put them on a macro tree of their own, clocked far from their
# registers. They are put back on the register tree afterwards.
proc ::ilm_clock::detach_macro_clocks {} {
  variable detached
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 920 "Macro [$inst getName] has no clock net"
    }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 921 "Detached [llength $detached] macro clock pins before the tree"
}

# Nets below a clock net through tree buffers and inverters, and the leaf
# nets among them (those that drive no tree cell)
proc ::ilm_clock::leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set inner 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
      }
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [is_tree_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
            set inner 1
          }
        }
      }
    }
    if {!$inner && [drives_register $net]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# A leaf that feeds only clock gates, a delay buffer or a dummy load is no
# register leaf
proc ::ilm_clock::drives_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm isClocked]
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Middle of the band of rows free of macros nearest to a height, in DBU,
# counting only the macros that stand between x_lo and x_hi (the columns
# that a wire from x_lo to x_hi crosses). Counted across the whole width,
# the slice's node macros closed the band between its two adjacency macros
# (run R23: u_adjacency_a's clock buffer stood at y 102.5 um, 61 um from
# its pin, and the wire took 111 ps at FF).
proc ::ilm_clock::free_band {y {x_lo ""} {x_hi ""}} {
  set block [ord::get_db_block]
  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x_lo ne "" && ([$box xMax] <= $x_lo || [$box xMin] >= $x_hi)} {
        continue
      }
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set low [$core yMin]
  set best ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span bottom top
    if {$bottom > $low + 2000} {
      set middle [expr {($low + $bottom) / 2}]
      if {$best eq "" || abs($middle - $y) < abs($best - $y)} {
        set best $middle
      }
    }
    set low [expr {max($low, $top)}]
  }
  if {[$core yMax] > $low + 2000} {
    set middle [expr {($low + [$core yMax]) / 2}]
    if {$best eq "" || abs($middle - $y) < abs($best - $y)} {
      set best $middle
    }
  }
  if {$best eq ""} {
    utl::error FLW 938 "No band of rows free of macros"
  }
  return $best
}

# Location of a net's driver, in DBU
proc ::ilm_clock::driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

# Net that a tree buffer's input hangs on, or the net itself at the top of
# the tree or above an inverter
proc ::ilm_clock::parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]]} {
      return $net
    }
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# Each detached macro clock pin joins the tree a few levels above the leaf,
# below its old net, whose driver is nearest to the pin. The fakerams need
# 50 ps of hold on every input at every corner, and a clock that arrives
# earlier than their registers' gives that margin without delay cells,
# while the inputs' setup paths, from a register straight to the pin, keep
# most of the period (specification, section 11.1).
proc ::ilm_clock::attach_macro_clocks {} {
  variable macro_lift
  variable detached
  set block [ord::get_db_block]
  set leaves_of {}
  foreach pair $detached {
    lassign $pair iterm name
    if {![dict exists $leaves_of $name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 922 "Clock net $name is gone after the tree"
      }
      dict set leaves_of $name [leaf_nets $net]
    }
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      set px [$box xMin]
      set py [$box yMin]
    }
    # Only leaves on the pin's side of the macro serve: the clock layers
    # (M4 and M5) have no east-west track over a macro
    set west [expr {$px - [$box xMin] < [$box xMax] - $px}]
    set best ""
    set best_distance 1e30
    foreach leaf [dict get $leaves_of $name] {
      set at [driver_location $leaf]
      if {$at eq ""} {
        continue
      }
      if {($west && [lindex $at 0] > [$box xMin]) || (!$west && [lindex $at 0] < [$box xMax])} {
        continue
      }
      set distance [expr {abs([lindex $at 0] - $px) + abs([lindex $at 1] - $py)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    # With no leaf on that side, the buffer stands in the nearest band of
    # rows that no macro covers, where its input can cross, and drives the
    # pin along the macro's edge
    set bx [expr {$west ? [$box xMin] - 2000 : [$box xMax] + 1000}]
    set by $py
    # Where the level keeps tree cells off the pin edges, the buffer stands
    # just outside the band, at the pin's own height
    if {[info exists ::env(ILM_CLOCK_PIN_EDGE_UM)]} {
      set width [expr {int($::env(ILM_CLOCK_PIN_EDGE_UM) * [$block getDbUnitsPerMicron])}]
      set bx [expr {$west ? [$box xMin] - $width - 1000 : [$box xMax] + $width}]
    }
    if {$best eq ""} {
      # The band is sought across the columns between the buffer and the
      # nearest leaf on either side, whose branch feeds it
      set lx $bx
      set nearest 1e30
      foreach leaf [dict get $leaves_of $name] {
        set at [driver_location $leaf]
        if {$at eq ""} {
          continue
        }
        set distance [expr {abs([lindex $at 0] - $bx) + abs([lindex $at 1] - $py)}]
        if {$distance < $nearest} {
          set nearest $distance
          set lx [lindex $at 0]
        }
      }
      set by [free_band $py [expr {min($lx, $bx)}] [expr {max($lx, $bx)}]]
      utl::warn FLW 937 [format "No leaf on the pin side of %s, its feed is sought from the band of rows at y %.1f" \
        [[$iterm getInst] getName] [expr {$by / 1000.0}]]
      foreach leaf [dict get $leaves_of $name] {
        set at [driver_location $leaf]
        if {$at eq ""} {
          continue
        }
        set distance [expr {abs([lindex $at 0] - $bx) + abs([lindex $at 1] - $by)}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 923 "No leaf net below $name for [[$iterm getInst] getName]"
    }
    set leaf [$best getName]
    for {set level 0} {$level < $macro_lift} {incr level} {
      set best [parent_net $best]
    }

    # A buffer of its own at the pin keeps the tree net's load and slew small
    set inst [$iterm getInst]
    set name ilm_clock_[string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::ilm_clock::macro_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    if {[info exists ::env(ILM_CLOCK_PIN_EDGE_UM)]} {
      set by [expr {$py - [[$buffer getMaster] getHeight] / 2}]
    }
    $buffer setLocation $bx $by
    $buffer setPlacementStatus PLACED
    utl::info FLW 924 [format "%s/clk buffered from %s, %d levels above leaf %s %.1f um away" \
      [$inst getName] [$best getName] $macro_lift $leaf [expr {$best_distance / 1000.0}]]
  }
}

# Mean clock arrival of the registers at the slow corner, in ps, from the
# clock port
proc ::ilm_clock::mean_latency {} {
  set found [::clock_arrival::latencies]
  set total 0.0
  set count 0
  dict for {clock pins} $found {
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        if {[string match -nocase *slow* $corner] || [dict size $corners] == 1} {
          set total [expr {$total + $seconds}]
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 925 "No register clock arrival to measure"
  }
  return [expr {$total / $count * 1e12}]
}

# The tree is lengthened at its root by buffers next to the clock port until
# the registers' mean arrival at the slow corner lies within a tolerance
# above the common target latency of the partitions
proc ::ilm_clock::pad_to_target {port target tolerance} {
  set block [ord::get_db_block]
  set latency [mean_latency]
  utl::info FLW 926 [format "Mean register clock latency %.1f ps, target %.1f ps" $latency $target]
  if {$latency > $target + $tolerance} {
    utl::warn FLW 927 [format "The tree is %.1f ps over the common target" [expr {$latency - $target}]]
    return $latency
  }
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set index 0
  while {$latency < $target - $tolerance} {
    # Largest step that does not pass the target
    set gap [expr {$target - $latency}]
    set cell [expr {$gap > 20 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set net [[$bterm getNet] getName]
    insert_buffer -buffer_cell $cell -net $net -location [list $x [expr {$y + 1.0 + $index}]] \
      -buffer_name ilm_clock_pad$index -net_name ilm_clock_pad${index}_net
    incr index
    estimate_parasitics -placement
    set previous $latency
    set latency [mean_latency]
    utl::info FLW 928 [format "Pad %d (%s): mean latency %.1f ps" $index $cell $latency]
    # The first buffer may shorten the tree, since it relieves the port's
    # driver of the root wire
    if {($index > 1 && $latency <= $previous) || $index > 20} {
      utl::error FLW 929 "Root padding does not converge"
    }
  }

  # The last pad's size trims the mean onto the target, since one buffer
  # adds about 20 ps
  if {$index > 0 && abs($latency - $target) > $tolerance} {
    # The newest pad is the one on the port's own net
    set last ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set last [$iterm getInst]
      }
    }
    set best [[$last getMaster] getName]
    set best_error [expr {abs($latency - $target)}]
    foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
                  HB1xp67_ASAP7_75t_L} {
      $last swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [mean_latency]
      if {abs($trial - $target) < $best_error} {
        set best $cell
        set best_error [expr {abs($trial - $target)}]
      }
    }
    $last swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    set latency [mean_latency]
    utl::info FLW 936 [format "Last pad sized to %s: mean latency %.1f ps" $best $latency]
  }
  return $latency
}

# ----------------------------------------------------------------------------
# Branch buffers over their loads
# ----------------------------------------------------------------------------

# The tree builder leaves some inner buffers of a gated branch at the edge
# of their loads' spread: in run R12 the slice's clkbuf_1_1__f_s6_clk stood
# at x 53.4 um and drove sixteen leaf buffers from x 20 to 60 um, and the
# farthest leaf's wire took 128 ps against 35 to 60 ps for the rest, which
# made the worst setup path (sign-off run S13, read_slot to s7_slot). Each
# buffer that drives only tree cells moves to the middle of its loads'
# bounding box, children before parents, so that no inner wire is longer
# than half the span of its loads.
proc ::ilm_clock::center_tree_buffers {} {
  set block [ord::get_db_block]
  set inner {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] || [$inst isFixed]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    set only_tree 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {![is_tree_cell [$iterm getInst]] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set only_tree 0
        break
      }
      lappend loads $iterm
    }
    if {$only_tree && [llength $loads] >= 2} {
      lappend inner [list $inst $loads]
    }
  }
  set moved 0
  set longest 0.0
  # Three sweeps settle a tree of a few levels, children first in effect
  for {set sweep 0} {$sweep < 3} {incr sweep} {
    foreach entry $inner {
      lassign $entry inst loads
      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set master [$inst getMaster]
      set nx [expr {int($cx - [$master getWidth] / 2)}]
      set ny [expr {int($cy - [$master getHeight] / 2)}]
      lassign [$inst getLocation] ox oy
      set step [expr {(abs($nx - $ox) + abs($ny - $oy)) / 1000.0}]
      if {$step > 1.0} {
        if {$sweep == 0} {
          incr moved
          set longest [expr {max($longest, $step)}]
        }
        $inst setLocation $nx $ny
      }
    }
  }
  utl::info FLW 944 [format "%d of %d inner tree buffers moved over their loads, the farthest by %.1f um" \
    $moved [llength $inner] $longest]
}

# ----------------------------------------------------------------------------
# Balancing the gated and free branches
# ----------------------------------------------------------------------------

# Instances that drive a sink's clock, from the clock port down, and the
# clock gate above it ("" for a free branch)
proc ::ilm_clock::clock_path {iterm} {
  set chain {}
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set input [$driver findITerm CLK]
    } else {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      utl::error FLW 931 "Clock path of [[$iterm getInst] getName] passes $master"
    }
    set net [$input getNet]
  }
  return [list $gate $chain]
}

# Sinks of the tree by branch: {branch {sinks chains latencies}}, slow corner
proc ::ilm_clock::branches {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [clock_path $iterm] gate chain
      set branch [expr {$gate eq "" ? "free" : $gate}]
      dict lappend found $branch [list $iterm $chain [expr {[dict get $corners slow] * 1e12}]]
    }
  }
  return $found
}

proc ::ilm_clock::sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc ::ilm_clock::mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

# Input pins at which a buffer delays one branch and nothing else: the input
# of the first driver on the way down that all its sinks share and no other
# branch uses (the clock gate of a gated branch), or else the inputs of the
# deepest shared driver's loads on the branch. A pad ahead of the gate also
# gives the gate's enable the delay that the branch takes.
proc ::ilm_clock::pad_pins {branch members others} {
  set chains [lmap member $members {lindex $member 1}]
  set common [lindex $chains 0]
  foreach chain [lrange $chains 1 end] {
    set length 0
    while {$length < [llength $common] && $length < [llength $chain]
           && [lindex $common $length] eq [lindex $chain $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  set depth [llength $common]
  set shared [dict create]
  foreach inst $others {
    dict set shared $inst 1
  }
  foreach inst $common {
    if {![dict exists $shared $inst]} {
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      return [list [$inst findITerm $pin]]
    }
  }
  set pins {}
  foreach member $members {
    lassign $member iterm chain
    if {[llength $chain] > $depth} {
      set inst [lindex $chain $depth]
      if {[dict exists $shared $inst]} {
        utl::error FLW 932 "Branch $branch shares [$inst getName] with another branch"
      }
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set pins [lsort -unique [concat $pins [list [$inst findITerm $pin]]]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

# Every branch that is early by more than half a buffer's delay is delayed
# at its root, so that no branch's mean arrival lies more than about half a
# step (10 ps) from the latest branch's mean before balancing. The tree
# builder balances gated against free branches only coarsely, and
# consecutive pipeline stages sit on different gated branches, so their
# difference is hold or setup margin at every stage transfer. The target
# stays fixed, since a pad can overshoot it by half a step, and a moving
# target was chased upwards round after round.
proc ::ilm_clock::balance_branches {step} {
  set round 0
  while {1} {
    set found [branches]
    set means {}
    dict for {branch members} $found {
      dict set means $branch [mean [lmap member $members {lindex $member 2}]]
    }
    if {$round == 0} {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    set padded 0
    dict for {branch members} $found {
      set gap [expr {$latest - [dict get $means $branch]}]
      utl::info FLW 933 [format "Round %d: branch %-28s %4d sinks, mean %.1f ps, %.1f ps early" \
        $round $branch [llength $members] [dict get $means $branch] $gap]
      if {$gap <= 0.5 * $step} {
        continue
      }
      set others {}
      dict for {other rest} $found {
        if {$other ne $branch} {
          foreach member $rest {
            lappend others {*}[lindex $member 1]
          }
        }
      }
      set pins [pad_pins $branch $members [lsort -unique $others]]
      set cell BUFx2_ASAP7_75t_L
      set loads [lmap iterm $pins {sta_pin $iterm}]
      set index [incr ::ilm_clock::pad_count]
      set first [lindex $pins 0]
      lassign [$first getAvgXY] ok x y
      insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ilm_clock_balance$index -net_name ilm_clock_balance${index}_net
      set padded 1
    }
    if {!$padded} {
      return $latest
    }
    incr round
    if {$round > 6} {
      utl::warn FLW 934 "Branch balancing stopped after $round rounds"
      return $latest
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

# Registers that the tree builder left far from their leaf buffer go to the
# nearest leaf of the same gate or port. In the expansion partition of run
# R24, leaf clkbuf_leaf_14_u_lane1.clk_s12 at (18.7, 19.8) um drove eight
# registers at y 1 to 3 um and two at y 90 to 92 um, whose clock pins
# sign-off read at 78.4 ps of slew at TT (limit 60). A register moves when
# its leaf is over MAX_UM um away (Manhattan, to the buffer's origin) and
# another leaf below the same root is nearer by half at least. Leaves held
# dont_touch (the top's H-tree taps) neither give nor take a register.
proc ::ilm_clock::regroup_far_sinks {max_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$max_um * $dbu}]
  set roots {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT"} {
      lappend roots $net
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
          lappend roots [$iterm getNet]
        }
      }
    }
  }
  set moved 0
  set worst 0
  set far {}
  foreach root [lsort -unique $roots] {
    set leaves {}
    foreach leaf [leaf_nets $root] {
      if {[$leaf isDoNotTouch]} {
        continue
      }
      set at [driver_location $leaf]
      if {$at ne ""} {
        lappend leaves [list $leaf {*}$at]
      }
    }
    foreach entry $leaves {
      lassign $entry leaf lx ly
      foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![$iterm isClocked] || [is_tree_cell $inst]
            || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
          continue
        }
        lassign [$iterm getAvgXY] found px py
        if {!$found} {
          lassign [$inst getLocation] px py
        }
        set distance [expr {abs($px - $lx) + abs($py - $ly)}]
        if {$distance <= $limit} {
          continue
        }
        set best ""
        set best_distance $distance
        foreach other $leaves {
          lassign $other net ox oy
          set d [expr {abs($px - $ox) + abs($py - $oy)}]
          if {$net ne $leaf && $d < $best_distance} {
            set best $net
            set best_distance $d
          }
        }
        if {$best eq "" || $best_distance > $distance / 2} {
          utl::warn FLW 939 [format "%s is %.1f um from its leaf %s, with no nearer leaf below %s" \
            [$inst getName] [expr {double($distance) / $dbu}] [$leaf getName] [$root getName]]
          lappend far [list $leaf $iterm]
          continue
        }
        $iterm disconnect
        $iterm connect $best
        incr moved
        set worst [expr {max($worst, $distance)}]
        utl::info FLW 940 [format "%s from leaf %s (%.1f um) to %s (%.1f um)" [$inst getName] \
          [$leaf getName] [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
      }
    }
  }
  utl::info FLW 941 [format "%d registers moved to a nearer leaf, the farthest from %.1f um" $moved [expr {double($worst) / $dbu}]]
  # Those with no nearer leaf get one of their own, where the level asks
  if {[llength $far] > 0 && [info exists ::env(ILM_CLOCK_NEW_LEAF_UM)]} {
    new_leaves $far $::env(ILM_CLOCK_NEW_LEAF_UM)
  }
  return $moved
}

# ----------------------------------------------------------------------------
# Macro pin edges
# ----------------------------------------------------------------------------

# Bands along the macros' pin edges, {x0 y0 x1 y1} in DBU, WIDTH_UM wide
# outside the edge. The fakerams have all their pins on one vertical edge.
proc ::ilm_clock::pin_edge_bands {width_um} {
  set block [ord::get_db_block]
  set width [expr {int($width_um * [$block getDbUnitsPerMicron])}]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] found px py
      if {$found} {
        set sum [expr {$sum + $px}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set mean [expr {$sum / $count}]
    if {$mean - [$box xMin] < [$box xMax] - $mean} {
      lappend bands [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      lappend bands [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
    }
  }
  return $bands
}

# Whether a box {x0 y0 x1 y1} overlaps a macro or a band
proc ::ilm_clock::blocked {x0 y0 x1 y1 obstacles} {
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 1
    }
  }
  return 0
}

# Clock-tree buffers and inverters out of the bands along the macros' pin
# edges. In R26 the slice's tree buffers, moved over loads on both sides of
# u_adjacency_a, were legalized on the first sites of its pin edge (x 51.46
# um), and their wires ran along the pins, where the router left 11
# violations and sign-off 3 shorts (S44). Each such buffer moves to the
# nearest place outside every macro and band, within the core.
proc ::ilm_clock::clear_pin_edges {width_um} {
  set block [ord::get_db_block]
  set bands [pin_edge_bands $width_um]
  set obstacles $bands
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set core [$block getCoreArea]
  set step [expr {[$block getDbUnitsPerMicron] / 2}]
  set moved 0
  set farthest 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![is_tree_cell $inst]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    lassign [$inst getLocation] x y
    if {![blocked $x $y [expr {$x + $w}] [expr {$y + $h}] $obstacles]} {
      continue
    }
    # Rings of candidates at growing distance, first free one wins
    set found 0
    for {set r $step} {$r < 200 * $step && !$found} {incr r $step} {
      foreach {dx dy} [list $r 0 -$r 0 0 $r 0 -$r $r $r -$r $r $r -$r -$r -$r] {
        set nx [expr {$x + $dx}]
        set ny [expr {$y + $dy}]
        if {$nx < [$core xMin] || $ny < [$core yMin] || $nx + $w > [$core xMax] || $ny + $h > [$core yMax]} {
          continue
        }
        if {![blocked $nx $ny [expr {$nx + $w}] [expr {$ny + $h}] $obstacles]} {
          $inst setLocation $nx $ny
          incr moved
          set farthest [expr {max($farthest, abs($dx) + abs($dy))}]
          set found 1
          break
        }
      }
    }
    if {!$found} {
      utl::warn FLW 1040 "[$inst getName] stays at a macro pin edge: no free place within 100 um"
    }
  }
  utl::info FLW 1041 [format "%d clock-tree cells moved out of %d macro pin-edge bands of %.1f um, the farthest by %.1f um" \
    $moved [llength $bands] $width_um [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]
  return $moved
}

# ----------------------------------------------------------------------------
# Leaves of their own for far registers
# ----------------------------------------------------------------------------

# Registers that regroup_far_sinks found far from their leaf with no nearer
# leaf below the same root get a leaf buffer of their own, a copy of their
# leaf's buffer on the same parent net, at the middle of registers within
# CLUSTER_UM of each other. In R25 lane 2's control registers stood 41 to
# 69 um from their leaves of the free tree, the only ones below it, and
# sign-off read 76.9 ps of clock slew at TT (limit 60) on u_lane2.mode_ttl[0]
# (S43).
proc ::ilm_clock::new_leaves {far cluster_um} {
  set block [ord::get_db_block]
  set limit [expr {$cluster_um * [$block getDbUnitsPerMicron]}]
  set by_leaf {}
  foreach entry $far {
    lassign $entry leaf iterm
    dict lappend by_leaf $leaf $iterm
  }
  set count 0
  dict for {leaf iterms} $by_leaf {
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_tree_cell $driver]} {
      utl::warn FLW 1042 "Leaf [$leaf getName] has no buffer to copy"
      continue
    }
    set parent ""
    foreach input [$driver getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        set parent [$input getNet]
      }
    }
    # Greedy clusters around the first register left
    set left $iterms
    while {[llength $left] > 0} {
      lassign [[lindex $left 0] getAvgXY] found sx sy
      set members {}
      set rest {}
      foreach iterm $left {
        lassign [$iterm getAvgXY] found px py
        if {abs($px - $sx) + abs($py - $sy) <= $limit} {
          lappend members $iterm
        } else {
          lappend rest $iterm
        }
      }
      set left $rest
      set xs {}
      set ys {}
      foreach iterm $members {
        lassign [$iterm getAvgXY] found px py
        lappend xs $px
        lappend ys $py
      }
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set name "ilm_clock_leaf_[incr ::ilm_clock::pad_count]"
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      incr count
      utl::info FLW 1043 [format "%s on %s: a leaf of its own for %d registers of %s at (%.1f, %.1f) um" \
        $name [$parent getName] [llength $members] [$leaf getName] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
    }
  }
  return $count
}
