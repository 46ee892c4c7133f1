.. ===========================================================================
.. checks.rst : project check scripts on damaged databases
.. ===========================================================================

=====================================
Run record: check scripts on bad input
=====================================

The project's utilization and floorplan scripts were run on copies of the
placed databases of the first full placement (run P2 of the run table),
each damaged in OpenROAD by one change, and on the real databases. Every
damaged copy made the script exit 1 with a FAIL line that names the
damage. The lines below are the scripts' own output.

.. table:: Damaged databases

   ==========================  ===========================================================================
   Damage                      Line printed
   ==========================  ===========================================================================
   slice core shrunk           FAIL utilization ilm_slice ...: utilization 117.03% is outside 52 +/- 2
   slice macro turned R90      FAIL utilization: macros u_node_a0.u_macro and u_adjacency_a.u_macro overlap
   hdr_stack[100] moved south  FAIL pins: 1 pins on the wrong edge (hdr_stack[100] on south)
   the same pin off track      FAIL pins: 1 pin shapes off the tracks of their layer (hdr_stack[100] on M5)
   SI of a flop cut            FAIL scan: chain 2 stops after 565 flops at adjacency_size\[3\]...
   cell moved into a keep-out  FAIL keepouts: 1 standard cells inside a keep-out (... in u_adjacency_a.u_macro)
   lkp0_valid moved to y 10    FAIL pins: 1 pins on the wrong part of their edge (lkp0_valid outside the north_half)
   u_slice0 moved 0.024 um     FAIL macros: u_slice0 origin (0.312, 138.048) is off the 0.048 um pitch
   u_slice2 turned R0          FAIL pins: 304 partition pin shapes off the top's tracks (u_slice2/hdr_command ...)
   ==========================  ===========================================================================

The first real runs failed in two places that led to changes of the
scripts, not of the design. At a placed database, before the clock tree
and hold repair, the utilization (slice 47.94%, expansion 47.51%) was held
to the routed window of the target. The outlines reserve 8% of the placed
area for that growth (specification, section 10.2), so a placed database is
now held to the target window divided by 1.08. The expansion outline was
then narrowed by the flow to 49.15% placed. The rule that a mirrored
slice's east edge lies on the 0.048 um pitch put its pins 0.024 um off the
top's tracks, because the tracks start 0.012 um in. The check now holds that
edge half a pitch off the grid, and separately holds every partition pin to
the top's tracks, which is what the rule is for.

The global placement database of CI failed the keep-out check with 46 cells
inside macro keep-outs, since global placement is not legal. CI therefore
runs the expansion partition through detailed placement and checks that
database.

The flow's global-placement hook (``flow/scripts/checks.tcl``) was run on the
expansion partition's global-placement database with one macro turned R90
and a copy of the flow SDC that adds
``set_input_delay 10 -clock clk [get_ports no_such_port]``. It stopped the
run::

   [WARNING FLW-0940] build/lead/badcheck/bad.sdc: 'get_ports no_such_port' matches nothing
   [WARNING FLW-0940] Macro u_lane0.u_binding.u_macro is placed R90, not R0 or MY
   [WARNING FLW-0940] Macro u_lane0.u_binding.u_macro lies outside the core
   [WARNING FLW-0940] Grid of VDD is not connected: PSM-0069
   [ERROR FLW-0941] 5 placement checks failed

Not run: the hook's unconstrained-endpoint test on a damaged input.
