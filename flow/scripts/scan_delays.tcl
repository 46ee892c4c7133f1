# ============================================================================
# scan_delays.tcl : the delay cells between each scan input and its chain
# ============================================================================

# The scan stitch puts a buffer and two delay cells between each scan_in
# port and the chain's first SI pin, all three at the port
# (flow/scripts/scan_stitch.tcl). The second delay cell then drove the wire
# to the chain's first register, often far from the port, and took 202 ps
# at SS there (run R27, scan_in[3] to u_lane3.s11_hop[3]/SI, -53 ps of
# setup); the flow's setup repairs took such cells out, and the hold
# misses at FF that sign-off read at the scan inputs followed (S44:
# scan_in[3] to s2_stack[1]/SI, -14.9 ps, one delay cell left of two; S43:
# scan_in[7], -24.5 ps, none left). Before the tree, each chain gets back
# the cells it lost, and the delay cells move next to the chain's first SI
# pin, so that the port buffer drives the long wire and the delay cells
# only their short one. They stay free for the repairs.
namespace eval ::scan_delays {}

proc ::scan_delays::restore {chains} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 1044 "No HB4xp67_ASAP7_75t_R for the scan inputs"
  }
  set added 0
  set moved 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stem "scan_port_buffer_scan_in_$chain"
    set buffer [$block findInst $stem]
    if {$buffer eq "NULL"} {
      utl::error FLW 1045 "No $stem: the scan inputs are not stitched"
    }
    # Follow the delay cells that remain after the port buffer
    set last $buffer
    set cells {}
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
      lappend cells $next
      set last $next
    }
    # The missing ones go between the last and the chain
    for {set index [llength $cells]} {$index < 2} {incr index} {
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
      $cell setPlacementStatus PLACED
      lappend cells $cell
      incr added
      set last $cell
    }
    # Next to the chain's first SI pin
    set net [[$last findITerm Y] getNet]
    set target ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set target [[$iterm getInst] getLocation]
      }
    }
    if {$target eq ""} {
      utl::error FLW 1047 "Scan chain $chain has no register after its delay cells"
    }
    foreach cell $cells {
      $cell setLocation {*}$target
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
  utl::info FLW 1046 "Scan inputs: $added delay cells put back, $moved placed next to their chain's first register"
}
