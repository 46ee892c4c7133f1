.. ===========================================================================
.. specification.rst : Pilica-ILM block specification
.. ===========================================================================

==========================================
Pilica-ILM Incoming Label Map and SR Stack
==========================================

1 Design
========

Pilica-ILM is the MPLS incoming-label lookup and segment-routing stack
processor of one packet pipeline. It accepts four header streams (lanes 0 to
3) at one header per lane per cycle at 1.125 GHz, and returns for every
header a rewritten label-stack window, a next hop and a result kind exactly
16 cycles later. The 512-bit descriptor bus from the parser to the modifier
passes through the block with a latency of exactly four cycles.

The block is built in ASAP7 as a top level (``pilica_ilm``) containing five
hardened partitions: four instances of the lookup slice (``ilm_slice``) and
one expansion partition (``ilm_expansion``). Each lane runs through its own
slice and then through its own quarter of the expansion partition, so the
lanes are independent except in the north station of the top, where
configuration packets are decoded and copied to every lane.

The pipeline never stalls. Flow control at the header inputs exists only for
reset and for the one-cycle bubble that a configuration packet leaves on
lanes 1 to 3 (section 6.2).

2 Levels and names
==================

The names below are fixed. The sign-off limits, the SDC files and the flow
configurations use them.

.. table:: Levels

   ============  ===============  ======================  ==============================  =============================
   Level         Module           Instances               Macros                          Scan chains (scan_in width)
   ============  ===============  ======================  ==============================  =============================
   top           pilica_ilm       one                     none of its own                 6 own, 34 at the top ports
   lookup slice  ilm_slice        u_slice0 to u_slice3    4 fakeram_256x64,               4
                                                          2 fakeram7_256x32
   expansion     ilm_expansion    u_expansion             4 fakeram_256x128               12
   ============  ===============  ======================  ==============================  =============================

Slices 2 and 3 are placed mirrored (MY), so that both columns of slices face
the expansion partition. The clock port is ``clk`` and the reset port is
``rst_n`` at every level. There are three modes. In ``func`` the period is
888 ps and ``scan_en`` is 0. In ``shift`` the period is 10 ns and every
scan flop's SE pin is 1; ``scan_en`` itself is left free, so that the
clock gates pass the clock to every scan flop. In ``capture`` the period is
10 ns and ``scan_en`` is free, and is timed to every SE pin and clock-gate
test enable within one test period.

The sizing parameter ``MAX_BIND_LABELS`` (3 to 5) is a constant of the
package ``pilica_pkg``. Partitions are instantiated without parameter
overrides. Its value and the cell counts that chose it are given in
section 14.

3 Formats
=========

3.1 Label stack entry
---------------------

A label stack entry is 32 bits, laid out as in the MPLS label stack
encoding.

.. table:: Label stack entry

   =======  ======  ====================================
   Bits     Field   Meaning
   =======  ======  ====================================
   31:12    label   label value
   11:9     tc      traffic class
   8        s       bottom of stack
   7:0      ttl     time to live
   =======  ======  ====================================

A stack window holds eight entries in 256 bits. Entry 0, the top of the
stack, is bits 255:224, and entry *i* is bits 255-32i down to 224-32i. The
depth (0 to 8) counts the valid entries of the window, from entry 0. The
depth is authoritative. The s bits of received entries are not checked.

3.2 SEC-DED code
----------------

Every table entry is protected by an extended Hamming code that corrects one
bit and detects two. The code is systematic. Data bit *i* is given the
syndrome column *h(i)*, the *i*-th integer of the sequence 3, 5, 6, 7, 9,
10, ... of integers from 3 upward that are not powers of two. Check bit *j*
is the XOR of every data bit whose column has bit *j* set. The overall
parity bit is the XOR of every data bit and every check bit, so that the
XOR of the whole code word is 0.

On a read, the syndrome *s* is the stored check bits XOR the check bits
recomputed from the stored data, and *p* is the XOR of the stored data,
check and parity bits.

.. table:: Decoding

   ==========  ==========================  ===============================================
   p           s                           Outcome
   ==========  ==========================  ===============================================
   0           0                           no error
   1           0                           parity bit in error, data used as stored
   1           a power of two              that check bit in error, data used as stored
   1           column of data bit *i*      data bit *i* inverted, corrected
   1           any other value             uncorrectable, as a double error
   0           not 0                       double error
   ==========  ==========================  ===============================================

A corrected word counts as a single error. The parity-bit, check-bit and
data-bit rows are single errors. The three word formats are given
below.

.. table:: Protected words

   ===========  ==========  ===========  =============  ================  ===============
   Table        Word bits   Data bits    Data field     Check bits        Parity bit
   ===========  ==========  ===========  =============  ================  ===============
   node         64          57           56:0           62:57 (c0..c5)    63
   adjacency    32          26           25:0           30:26 (c0..c4)    31
   binding      128         20N + 18     (20N+17):0     126:120 (c0..c6)  127
   ===========  ==========  ===========  =============  ================  ===============

N is ``MAX_BIND_LABELS``. In a binding word, bits 119 down to 20N + 18 are
not covered by the code and are written as 0 by an ordinary write.

3.3 Node entry
--------------

The node-segment table has 512 entries. Its entry holds the 57 data bits
below.

.. table:: Node entry data

   =======  ==========  ===============================================
   Bits     Field       Meaning
   =======  ==========  ===============================================
   19:0     out_label   label written by a swap
   35:20    next_hop    next hop of a swap or pop and forward
   37:36    op          0 swap, 1 pop and forward, 2 local, 3 reserved
   38       valid       entry in use
   39       ttl_pipe    TTL model of a pop by this entry (0 uniform, 1 pipe)
   40       tc_pipe     TC model of a pop by this entry (0 uniform, 1 pipe)
   56:41    user        software field, stored and read back only
   =======  ==========  ===============================================

3.4 Adjacency entry
-------------------

The adjacency-segment table has 256 entries of 26 data bits.

.. table:: Adjacency entry data

   =======  ==========  ===============================================
   Bits     Field       Meaning
   =======  ==========  ===============================================
   15:0     next_hop    next hop
   17:16    op          1 pop and forward; 0, 2 and 3 are reserved
   18       valid       entry in use
   19       ttl_pipe    TTL model of the pop (0 uniform, 1 pipe)
   20       tc_pipe     TC model of the pop (0 uniform, 1 pipe)
   25:21    user        software field, stored and read back only
   =======  ==========  ===============================================

3.5 Binding entry
-----------------

The binding-segment table has 256 entries. An entry is a list of up to N
labels, a next hop and the two model bits. There is no count field. The list
length is the number of slots before the first slot that holds label 3
(implicit null). Slots after it are ignored, so label 3 is never pushed.

.. table:: Binding entry data for N labels

   ===================  ==========  ==========================================
   Bits                 Field       Meaning
   ===================  ==========  ==========================================
   20i+19:20i           label[i]    slot i, i = 0 to N-1; slot 0 is pushed on top
   20N+15:20N           next_hop    next hop
   20N+16               ttl_pipe    TTL model of the pushed labels
   20N+17               tc_pipe     TC model of the pushed labels
   ===================  ==========  ==========================================

The bit map for each accepted value of N is given below.

.. table:: Binding bit maps

   ===  ============  ==========  =========  ========  ============  ===============
   N    Labels        next_hop    ttl_pipe   tc_pipe   Data bits     Unused bits
   ===  ============  ==========  =========  ========  ============  ===============
   3    59:0          75:60       76         77        78            119:78
   4    79:0          95:80       96         97        98            119:98
   5    99:0          115:100     116        117       118           119:118
   ===  ============  ==========  =========  ========  ============  ===============

Eight check bits cover up to 120 data bits, so every value fits the 128-bit
word with its code.

4 Lookup
========

4.1 Classification
------------------

A slice classifies the top two labels of the window, L0 (entry 0) and L1
(entry 1), against three ranges, each a base and a size held in the range
registers (section 6.5). A label x lies in a range when
base <= x < base + size and x - base is less than the table size (512 for
node segments, 256 for adjacency and binding segments). The index is
x - base. Classification takes the first class that applies, in this order.

.. table:: Label classes

   ========  ==================  ====================================================
   Order     Class               Condition
   ========  ==================  ====================================================
   1         explicit null       label 0 or 2
   2         reserved            label 1 or 3 to 15
   3         node segment        in the node range
   4         adjacency segment   in the adjacency range
   5         binding segment     in the binding range
   6         unmatched           none of the above
   ========  ==================  ====================================================

Labels 0 to 15 never match a range. The range registers reset to size 0, so
after reset every label above 15 is unmatched.

4.2 Tables in a slice
---------------------

L0 and L1 are looked up in parallel in their own copies: node copy A and
adjacency copy A serve L0, node copy B and adjacency copy B serve L1. Each
node copy is two banks of 256 words, and index bit 8 selects the bank.
A label is looked up only in the table of its class.

4.3 Resolution
--------------

Resolution decides the result kind and rewrites the window. Let d be the
received depth, and T0, C0, S0 and T1, C1, S1 the ttl, tc and s fields of
L0 and L1. The first rule that applies, in the order of the table, decides
the result. An entry is examined when its rule is reached. Its ECC outcome
counts (section 4.6) only then.

.. table:: Resolution of L0

   =====  =======================================================  ================================================
   Order  Condition                                                Result
   =====  =======================================================  ================================================
   1      d = 15 (lanes 1 to 3 only, section 6.2)                  drop, reason 3
   2      d = 0                                                    punt, reason 1
   3      d = 9 to 14                                              punt, reason 2
   4      T0 <= 1                                                  punt, reason 6
   5      L0 reserved                                              punt, reason 4
   6      L0 unmatched                                             punt, reason 5
   7      L0 node: double error in its entry                       drop, reason 10
   8      L0 node: entry not valid                                 punt, reason 8
   9      L0 node: op 3                                            punt, reason 9
   10     L0 node: op swap                                         swap L0
   11     L0 node: op pop and forward                              pop L0 and forward, entry's models
   12     L0 node: op local                                        local pop of L0, entry's models
   13     L0 adjacency: double error / not valid / op not 1        drop 10 / punt 8 / punt 9, in that order
   14     L0 adjacency                                             pop L0 and forward, entry's models
   15     L0 binding                                               pop L0 and push the binding list
   16     L0 explicit null                                         local pop of L0, uniform models
   =====  =======================================================  ================================================

A local pop removes L0 and acts on L1 with a working TTL W and working TC C.
The models of the popped entry give them. In the uniform model W = T0 and
C = C0, so the TTL and TC of L0 pass to L1. In the pipe model W = T1 and
C = C1. Explicit null always uses the uniform model. When no local pop takes
place, W = T0 and C = C0.

.. table:: Resolution of L1 after a local pop

   =====  =======================================================  ================================================
   Order  Condition                                                Result
   =====  =======================================================  ================================================
   1      d = 1                                                    end of stack (section 4.5)
   2      W <= 1                                                   punt, reason 6
   3      L1 explicit null                                         punt, reason 7
   4      L1 reserved                                              punt, reason 4
   5      L1 unmatched                                             punt, reason 5
   6      L1 node: double error / not valid / op 3                 drop 10 / punt 8 / punt 9, in that order
   7      L1 node: op local                                        punt, reason 7
   8      L1 node: op swap                                         swap L1
   9      L1 node: op pop and forward                              pop L1 and forward, entry's models
   10     L1 adjacency: double error / not valid / op not 1        drop 10 / punt 8 / punt 9, in that order
   11     L1 adjacency                                             pop L1 and forward, entry's models
   12     L1 binding                                               pop L1 and push the binding list
   =====  =======================================================  ================================================

When d is below 2, L1 is never examined, whatever its contents.

4.4 Window rewrite
------------------

Let p be the number of entries popped (0, 1 or 2). The remainder is the
received window with its top p entries removed and the rest moved up, r =
d - p entries. In every forward result the entries at and beyond the result
depth are 0. The rewrite of each action is given below. In the uniform TTL
model the TTL is decremented exactly once per forwarded header. A forward
that empties the window returns no TTL or TC; the IP header's TTL and TC
are outside the block.

.. table:: Forward actions

   =================  ===  ==================================================================================
   Action             p    Window
   =================  ===  ==================================================================================
   swap L0            0    entry 0 becomes {out_label, C0, S0, T0 - 1}
   swap L1            1    new entry 0 becomes {out_label, C, S1, W - 1}
   pop and forward    1,2  uniform TTL model: the new entry 0 (if any) gets ttl W - 1; pipe: ttl unchanged.
                           uniform TC model: the new entry 0 gets tc C; pipe: tc unchanged
   push binding list  1,2  the list of n labels is pushed above the remainder (section 5)
   end of stack       1    empty window
   =================  ===  ==================================================================================

The next hop of a swap or pop and forward is the entry's next_hop, and of a
push the binding entry's. The next hop of an end of stack, a punt or a drop
is 0.

4.5 End of stack
----------------

A local pop (or an explicit null) that removes the last label (d = 1) is
the normal end of a segment-routed path. The result is kind forward with
depth 0, strip 1, next hop 0 and flag bit 5 (end of stack) set. The
modifier passes the payload to the IP lookup.

4.6 ECC outcome
---------------

A single error in an examined entry is corrected, the corrected entry is
used and flag bit 7 is set. A double error in an examined entry turns the
result into a drop with reason 10 and flag bit 6 set. An entry that is read
but not examined (for example L1's entry when L0 is a swap) sets no flag.

4.7 Punts and drops
-------------------

A punted or dropped header keeps its received window, depth, TTL and TC
through both partitions, so the CPU sees the packet as it arrived, with strip
0 and next hop 0. The one exception is a drop for a double error in a
binding entry (section 5), which carries the remainder after the slice's
pops with its depth.

.. table:: Reason codes (flags bits 3:0)

   ======  ==================  ==========  ================================================
   Code    Name                Kind        Cause
   ======  ==================  ==========  ================================================
   0       none                forward     no exception
   1       depth_zero          punt        received depth 0
   2       depth_bad           punt        received depth 9 to 14
   3       depth_reserved      drop        depth 15 on lanes 1 to 3
   4       reserved_label      punt        reserved label other than explicit null
   5       unknown_label       punt        label in no range
   6       ttl_expired         punt        T0 <= 1, or W <= 1 after a local pop
   7       second_local        punt        L1 is local or explicit null after a local pop
   8       no_entry            punt        entry valid bit 0
   9       bad_entry           punt        reserved op in an entry
   10      ecc_double          drop        double error in an examined entry
   12      bad_command         response    reserved op or table in a configuration packet
   ======  ==================  ==========  ================================================

.. table:: Result flags

   ======  ==============================================
   Bit     Meaning
   ======  ==============================================
   7       single error corrected in an examined entry, or detected by a read
   6       double error in an examined entry, or detected by a read
   5       end of stack
   4       reserved, 0
   3:0     reason code
   ======  ==============================================

5 Expansion
===========

The expansion partition reads the lane's copy of the binding entry when the
slice asks for a push, and merges the list with the remainder. With n the
list length (0 to N) and r the remainder depth, the result window is the n
pushed labels (slot 0 on top) followed by the top min(r, 8 - n) entries of
the remainder. The result depth is min(8, n + r) and the strip count is
p + min(r, 8 - n).

Each pushed label gets ttl W - 1 in the uniform TTL model or the pipe TTL
register in the pipe model, and tc C in the uniform TC model or the pipe TC
register in the pipe model. Its s bit is 0, except that the last pushed label
gets s = 1 when the remainder is empty. Remainder entries are unchanged,
except that an empty list (n = 0) on a remainder that is not empty pops
the binding label and forwards as a pop does: entry 0 of the remainder
gets ttl W - 1 in the uniform TTL model and tc C in the uniform TC model,
and keeps its own in the pipe models.

For every forward result the strip count (``resK_strip``) is the number of
received entries that the result window replaces. The modifier removes that
many entries from the top of the packet's stack and writes the
``resK_depth`` entries of the window in their place. Without a push the strip
count is d.

A double error in the binding entry turns the result into a drop with reason
10 and flag bit 6, carrying the remainder with 0 beyond its depth, its
depth and strip 0. A single
error is corrected and sets flag bit 7.

6 Configuration
===============

6.1 Configuration packet
------------------------

A configuration packet is a header on lane 0 with depth 15. Entry 0 of its
window is the command word, and window bits 223:96 are the 128-bit data field
D (D bits 127:96 are entry 1). The handle is returned in the response.

.. table:: Command word

   =======  ==========  ==================================================================
   Bits     Field       Meaning
   =======  ==========  ==================================================================
   31:30    op          0 write, 1 raw write, 2 read, 3 reserved
   29:27    table       0 node, 1 adjacency, 2 binding, 3 range register, 4 mode register
   26:25    lane        lane whose copy a read returns
   24       copy        copy that a node or adjacency read returns (0 A, 1 B)
   23       respond     set by the top in the lane that returns the response; sent as 0
   22:9     reserved    sent as 0, returned as received
   8:0      index       entry index; range register 0 node, 1 adjacency, 2 binding
   =======  ==========  ==================================================================

A command is bad when op is 3, the table is 5 to 7, or a range register
index is 3. The top then sets op to 3 in every copy. A bad command writes
and reads nothing. For 256-entry tables index bit 8 is ignored. The range
register index is bits 1:0, and the mode register ignores the index.

A write stores the data with check bits computed by the top: node
encode(D[56:0]), adjacency encode(D[25:0]) and binding
encode(D[20N+17:0]). A raw write stores D as given, to inject ECC errors
for test. Range and mode registers take D as given by either write.

.. table:: Range and mode register data

   ============================  ============  ===================================
   Register                      Bits of D     Field
   ============================  ============  ===================================
   range 0 (node)                19:0, 29:20   base, size (0 to 1023)
   range 1, 2 (adjacency, bind)  19:0, 28:20   base, size (0 to 511)
   mode                          7:0, 10:8     pipe TTL (reset 255), pipe TC (reset 0)
   ============================  ============  ===================================

Sizes above the table size act as the table size.

6.2 Decode and distribution
---------------------------

The top decodes the packet and computes its check bits on lane 0's input
path, so that lane 0's stage-1 register holds the command in the packet's
own slot, marked by the command bit of ``hdr_*``. ``hdrK_ready`` of lanes 1
to 3 is low in the next cycle, and the top copies the command into their
stage-1 registers in that bubble slot. A configuration packet therefore
costs exactly one slot on every lane. Back-to-back packets on lane 0 keep
lanes 1 to 3 not ready for as many cycles.

Only the top's decoder sets the command bit. A header with depth 15 on lanes
1 to 3 keeps the command bit at 0, and the slice turns it into a drop with
reason 3.

In the command slot the north station sets window bits 223:96 to the word to
store (W) and bits 95:0 to 0. W is the encoded word for a write, D for a raw
write, and D for a read, a register write or a bad command.

6.3 Table writes and reads
--------------------------

Each lane's command writes every copy of that lane. A slice writes both node
copies (the bank given by index bit 8), both adjacency copies or its range
register. The expansion quarter of the lane writes its binding copy or its
mode register. A read is done only in the lane named by the lane field, on
the copy named by the copy field.

A header accepted before the configuration packet, or in the same cycle on
lanes 1 to 3, sees the old entry. Every later header sees the new one. Each
table or register is written at the edge at which the command enters the
stage that reads it: range registers at stage 3, node and adjacency tables
at stage 5, binding tables at stage 11 and mode registers at stage 15.

6.4 Responses
-------------

A write, a raw write or a bad command is acknowledged on lane 0. A read
returns its data on the lane whose copy was read, in that lane's command
slot. A command slot that does not respond produces no result. The response
has the fields below.

.. table:: Response fields

   ========================  ===================================================================
   Field                     Value
   ========================  ===================================================================
   resK_kind                 3
   resK_stack[255:224]       command word as received, with op 3 for a bad command and respond
                             bit 1
   resK_stack[223:96]        written word W, or the raw stored word that was read, zero-extended
   resK_stack[95:0]          0
   resK_depth                15
   resK_strip, next_hop      0
   resK_handle               handle of the packet
   resK_flags                read of node, adjacency or binding: bit 7 single and bit 6 double
                             error detected in the stored word; bad command: reason 12
   ========================  ===================================================================

A register read returns the register in its bits of D (section 6.1), the
size as written, with every other bit and the flags 0.

6.5 Range and mode registers
----------------------------

Every slice holds the three range registers, and the expansion partition
holds one mode register for each lane. Both reset to the values of the
table in section 6.1. The tables themselves are not reset.

7 Reset
=======

``rst_n`` is asynchronous at the pin. The top synchronizes it with a
two-stage synchronizer and distributes it through one register for each
destination (the north station, the south station and each partition). Each
destination registers it once more before it fans out, so every register of
the block sees the reset after the same number of edges.

Let R be the first rising edge of ``clk`` at which ``rst_n`` is sampled low.
The block is in reset from edge R + 4. At that edge every valid bit, the
ready outputs, the range and mode registers and all control state take their
reset values. Headers accepted at edges up to and including R + 4 whose
results have not been sampled by then are discarded, and their results never
appear. ``hdrK_ready`` is low after edge R + 4.

Let Q be the first rising edge at which ``rst_n`` is sampled high again. The
block leaves reset at edge Q + 4, when every register takes its normal next
value and ``hdrK_ready`` rises. The first header can be accepted at edge
Q + 5. Every partition has left reset at edge Q + 4, so no port accepts a
transfer while logic behind it is in reset. A change of ``rst_n`` close to
an edge may be sampled one edge later.

The minimum reset length is four cycles (``rst_n`` low at four consecutive
rising edges). One edge inside the reset clears every register that has a
reset. The four cycles ensure that the descriptor stages, which have no
reset, hold known values when reset ends.

The descriptor stages carry no reset, so ``desc_out`` follows ``desc_in`` by
exactly four cycles in every state, and no descriptor is lost in a reset of
this block.

The tables survive reset. A macro has no reset, so a command whose stage-4
(slice) or stage-10 (expansion) registers were loaded before edge R + 4 is
still written by the macro at edge R + 4. A range or mode register write at
edge R + 4 is lost, because the register takes its reset value there. A
write that was not acknowledged before the reset may therefore have reached
some copies and not others, because the lanes carry the command one cycle
apart. Software must repeat every unacknowledged write
before it enables the ranges again.

8 Pipeline
==========

The stage map is fixed by the floorplan. Every partition port is driven
straight from a register or drives a register, with at most buffers between.
A header sampled at edge t enters stage 1 at edge t and its result is
sampled by the modifier at edge t + 16.

.. table:: Stage map

   =====  ================  ==========================================================
   Stage  Place             Registered content
   =====  ================  ==========================================================
   1      top, north        header or command, hdrK_ready; descriptor stage 1
   2      slice             input register (hdr_*); descriptor stage 2 in the north strip
   3      slice             class and index of L0 and L1; range-register write
   4      slice             SRAM address, enables and write data, next to the macro pins
   5      slice SRAM        macro's own input register (read or write)
   6      slice             read data after the bank mux
   7      slice             corrected entries
   8      slice             resolved action, popped and swapped window (lkp_*)
   9      expansion         input register (lkpK_*)
   10     expansion         binding SRAM address
   11     expansion SRAM    macro's own input register
   12     expansion         read data
   13     expansion         corrected list and its length
   14     expansion         merged window and strip count
   15     expansion         TTL and TC applied; mode-register write (resK_* of the partition)
   16     top, south        result station; descriptor stages 3 and 4
   =====  ================  ==========================================================

The latency of 16 cycles meets the 17-cycle schedule. The spare cycle is
kept for a repeater station.

9 Clock gating and test
=======================

Clock gates are wrappers (``ilm_clock_gate``) around the kit's ICG with the
test enable on ``scan_en``, one for each pipeline stage group and one for
each descriptor stage. They gate payload registers only, enabled by the
valid bit of the slot entering the stage. Valid bits, ``hdrK_ready``, range
and mode registers and all reset state are on the ungated clock, so that an
idle stage neither repeats its last slot nor misses a reset. A payload
register keeps its last value while no valid slot enters it, so result and
descriptor payloads are defined only while their valid bit is 1.

Every register is a scan register, in chains of at most 1,000. Each
partition's chains go to their own top-level scan ports (section 2), so no
chain crosses a clock-tree branch and no lockup latch is needed. The chains
are stitched by the flow, and ``scan_out`` is tied low in the RTL.

.. include:: physical.rst

14 Size
=======

The plan estimated 20,000 cells for each slice, 20,000 for the expansion
partition at four binding labels and 12,000 for the top's own logic. The
first ORFS synthesis of each level (slow corner, LVT, RVT and SLVT, before
scan insertion) gave the counts below.

.. table:: Cells at first synthesis

   =============  ======  ======  =========  ==========  ========
   Level          Labels  Cells   Registers  Area (um2)  Estimate
   =============  ======  ======  =========  ==========  ========
   ilm_slice      4       8,912   2,805      1,286       20,000
   ilm_expansion  3       27,518  10,153     4,254       20,000
   ilm_expansion  4       30,183  10,213     4,509       20,000
   ilm_expansion  5       30,941  10,325     4,620       20,000
   pilica_ilm     4       10,879  4,535      1,703       12,000
   =============  ======  ======  =========  ==========  ========

Areas exclude the macros. Three binding labels bring the expansion partition
nearest its estimate, so ``MAX_BIND_LABELS`` is 3. The list length changes
only the binding word and the merge, so the partition stays above its
estimate. Most of it is the window and handle carried through seven stages
in four lanes (about 10,000 registers), which the estimate did not count.
The slice holds about 2,800 registers and two pairs of decoders, with no wide
arithmetic, so it lands well below its estimate. The planned sizes are
therefore corrected to 9,000 cells for each slice, 27,500 for the expansion
partition and 11,000 for the top's own logic, about 74,500 cells for the
block. The floorplan of section 10 is derived from these areas.

15 RTL freeze
=============

The RTL is frozen at commit 00c4d35, its last change. The first pass of
every level to GDS called for no RTL change: its misses lie in the
floorplan, the clock tree and hold repair. From the freeze on, an RTL change
needs a reason from a report, a review finding or a failing test, named in
its commit, and coverage runs in continuous integration.
