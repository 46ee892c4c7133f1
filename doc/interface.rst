.. ===========================================================================
.. interface.rst : ports, registers and ordering of Pilica-ILM
.. ===========================================================================

=====================
Pilica-ILM Interfaces
=====================

1 Top-level ports
=================

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.
K is the lane, 0 to 3. The ports are listed below by edge.

.. table:: Top-level ports

   =====  ==================  =====  =========  ======================================================
   Edge   Port                Dir    Bits       Meaning
   =====  ==================  =====  =========  ======================================================
   north  hdrK_valid          in     1          header present
   north  hdrK_stack          in     256        stack window, entry 0 in bits 255:224
   north  hdrK_depth          in     4          valid entries (0 to 8); 15 on lane 0 is configuration
   north  hdrK_handle         in     32         packet handle, returned with the result
   north  hdrK_ready          out    1          header accepted at an edge where valid and ready are 1
   north  desc_in_valid       in     1          descriptor present
   north  desc_in_data        in     512        descriptor
   south  resK_valid          out    1          result present for one cycle
   south  resK_kind           out    2          0 forward, 1 punt, 2 drop, 3 configuration response
   south  resK_stack          out    256        result window
   south  resK_depth          out    4          result depth
   south  resK_strip          out    4          received entries that the window replaces
   south  resK_next_hop       out    16         next hop
   south  resK_handle         out    32         handle of the header
   south  resK_flags          out    8          ECC flags, end of stack, reason code
   south  desc_out_valid      out    1          desc_in_valid four cycles later
   south  desc_out_data       out    512        desc_in_data four cycles later
   west   clk                 in     1          clock, 888 ps in func, 10 ns in shift
   west   rst_n               in     1          asynchronous reset, active low
   west   scan_en             in     1          scan shift enable, 0 in func
   west   scan_in             in     34         scan chain inputs
   west   scan_out            out    34         scan chain outputs
   =====  ==================  =====  =========  ======================================================

The north pin order, west to east, is lane 0, lane 1, the descriptor bus,
lane 2 and lane 3. The south edge follows the same order. Lanes 2 and 3
take their fields in the mirrored order, since they feed the mirrored
column of slices (integration notes, section on pins).

The top-level scan chains are assigned as below.

.. table:: Scan port assignment

   ===============  ================  ===============================
   scan_in bits     Level             Chains
   ===============  ================  ===============================
   5:0              pilica_ilm        top's own registers
   9:6              u_slice0          scan_in[3:0] of the slice
   13:10            u_slice1          scan_in[3:0] of the slice
   17:14            u_slice2          scan_in[3:0] of the slice
   21:18            u_slice3          scan_in[3:0] of the slice
   33:22            u_expansion       scan_in[11:0] of the partition
   ===============  ================  ===============================

2 Handshakes
============

2.1 Headers
-----------

A header on lane K is accepted at a rising edge at which ``hdrK_valid`` and
``hdrK_ready`` are both 1. ``hdrK_ready`` is a register output and does not
depend on ``hdrK_valid`` in the same cycle. The parser holds a header that
is not accepted. Every accepted header other than a configuration packet on
which the block is not reset gives exactly one result, sampled at the 16th
rising edge after the acceptance,
with ``resK_valid`` high in that cycle only. Results leave each lane in the
order their headers were accepted. A cycle in which no header was accepted
16 edges earlier has ``resK_valid`` low, except for a configuration
response. The responses of a configuration packet follow specification
section 6.4.

``hdr0_ready`` is 1 whenever the block is out of reset. ``hdrK_ready`` of
lanes 1 to 3 is 0 in the cycle after a configuration packet is accepted on
lane 0, and 1 otherwise out of reset.

2.2 Descriptors
---------------

The descriptor bus has no ready. ``desc_out_valid`` at edge t + 4 equals
``desc_in_valid`` at edge t in every state, in reset too. While
``desc_out_valid`` is 1, ``desc_out_data`` equals the ``desc_in_data`` that
was sampled with it. While ``desc_out_valid`` is 0 the data output holds
its last value. Result payload fields behave alike while ``resK_valid`` is
0, except at edge R + 4 of a reset, where they may take the fields of a
discarded result.

3 Ordering where requests meet
==============================

The outcomes below hold wherever two requests meet on one table, register or
lane.

.. table:: Outcomes of colliding requests

   ============================================  ======================================================================
   Case                                          Outcome
   ============================================  ======================================================================
   configuration and a header on lane 0          the packet's slot is the command slot, so no header shares it; a
                                                 header accepted at an earlier edge sees the old entry, at a later edge
                                                 the new one
   configuration and headers on lanes 1 to 3     headers accepted at the packet's edge see the old entry; the next edge
                                                 accepts nothing on lanes 1 to 3; later headers see the new entry
   read after write, same entry                  a read accepted after the write returns the new word on every lane
                                                 and copy
   back-to-back configuration packets            executed in order, each taking one slot on every lane; lanes 1 to 3
                                                 are not ready in each cycle after a packet
   write and write to one entry                  the later packet's word is stored
   depth 15 on lanes 1 to 3                      a drop with reason 3; it never writes or reads a table, also when it
                                                 meets a configuration packet
   read of one copy                              only the named lane responds; the other lanes produce no result in
                                                 their command slot
   reset during traffic                          section 7 of the specification; descriptors are never affected
   reset during a table write                    copies may differ; the write must be repeated (specification,
                                                 section 7)
   ============================================  ======================================================================

Two requests never meet inside a macro, because a table is written only in
a command slot and a command slot carries no lookup.

4 Registers
===========

Software reaches the registers only through configuration packets. Their
fields and reset values are given in section 6 of the specification.

.. table:: Registers

   ==============  ==================  ===========  ====================================
   Register        Place               Copies       Reset
   ==============  ==================  ===========  ====================================
   range 0 to 2    every slice         4            base 0, size 0
   mode            expansion, by lane  4            pipe TTL 255, pipe TC 0
   ==============  ==================  ===========  ====================================

5 Partition ports
=================

5.1 ilm_slice
-------------

The slice takes its lane's stage-1 slot on its north edge and sends its
stage-8 result to the expansion partition from its east edge (west edge in
the mirrored copies).

.. table:: ilm_slice ports

   ==================  =====  ======  ==================================================
   Port                Dir    Bits    Meaning
   ==================  =====  ======  ==================================================
   clk                 in     1       clock
   rst_n               in     1       synchronous reset from the top's distribution
   scan_en             in     1       scan shift enable
   scan_in             in     4       scan chain inputs
   scan_out            out    4       scan chain outputs
   hdr_valid           in     1       slot valid
   hdr_command         in     1       slot holds a command (set only by the top)
   hdr_stack           in     256     window, or command word and W
   hdr_depth           in     4       depth
   hdr_handle          in     32      handle
   lkp_valid           out    1       result valid
   lkp_kind            out    2       0 forward, 1 punt, 2 drop, 3 command
   lkp_stack           out    256     remainder after pops and swap; received window for a punt
                                      or drop; command word and data for a command
   lkp_depth           out    4       depth of lkp_stack
   lkp_strip           out    4       entries popped (p); 0 for punt, drop and command
   lkp_next_hop        out    16      next hop
   lkp_handle          out    32      handle
   lkp_flags           out    8       flags as in the result
   lkp_bind_valid      out    1       push the binding list
   lkp_bind_index      out    8       binding table index
   lkp_ttl             out    8       working TTL W
   lkp_tc              out    3       working TC C
   ==================  =====  ======  ==================================================

For a command slot, ``lkp_stack`` carries the command word in bits 255:224
and W in bits 223:96, except that a read of a slice table in the named lane
puts the raw stored word there and its ECC detection in ``lkp_flags``.

5.2 ilm_expansion
-----------------

The expansion partition takes the four ``lkpK_*`` buses (the slice's
``lkp_*`` fields with the lane number after the prefix) and drives the four
``resK_*`` buses of the top's result station, with the fields of the
top-level result ports. It also has ``clk``, ``rst_n``, ``scan_en``,
``scan_in[11:0]`` and ``scan_out[11:0]``.
