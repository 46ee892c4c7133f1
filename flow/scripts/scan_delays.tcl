# ============================================================================
# scan_delays.tcl : the delay cells between each scan input and its chain
# ============================================================================

# The scan stitch puts a buffer and two delay cells between each scan_in
# port and the chain's first SI pin (flow/scripts/scan_stitch.tcl). The
# flow's repairs took them out as buffers: in R26 the slice kept one of two
# on every chain after the global route, and sign-off read hold -14.9 ps at
# FF on scan_in[3] to s2_stack[1]/SI (S44); the expansion partition kept
# none (S43: -24.5 ps on scan_in[7]). Before the tree, each chain gets back
# the cells it lost, and all of them are set dont_touch, so that no repair
# removes them again.
namespace eval ::scan_delays {}

proc ::scan_delays::restore {chains} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 960 "No HB4xp67_ASAP7_75t_R for the scan inputs"
  }
  set added 0
  set held 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stem "scan_port_buffer_scan_in_$chain"
    set buffer [$block findInst $stem]
    if {$buffer eq "NULL"} {
      utl::error FLW 961 "No $stem: the scan inputs are not stitched"
    }
    $buffer setDoNotTouch 1
    incr held
    # Follow the delay cells that remain after the port buffer
    set last $buffer
    set count 0
    while {1} {
      set net [[$last findITerm Y] getNet]
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match ${stem}_delay* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      $next setDoNotTouch 1
      incr held
      incr count
      set last $next
    }
    # The missing ones go between the last and the chain
    for {set index $count} {$index < 2} {incr index} {
      set net [[$last findITerm Y] getNet]
      set name "${stem}_delay$index"
      if {[$block findInst $name] ne "NULL"} {
        set name "${stem}_delay${index}_restored"
      }
      set cell [odb::dbInst_create $block $master $name]
      set inner [odb::dbNet_create $block "${name}_net"]
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          $iterm disconnect
          $iterm connect $inner
        }
      }
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $inner
      $cell setLocation {*}[$last getLocation]
      $cell setPlacementStatus PLACED
      $cell setDoNotTouch 1
      incr added
      incr held
      set last $cell
    }
  }
  utl::info FLW 962 "Scan inputs: $added delay cells put back, $held port buffers and delay cells set dont_touch"
}
