.. ==========================================================================
.. interface.rst : ports, registers and ordering of Ashuelot-FCU
.. ==========================================================================

==================================
Ashuelot-FCU interface description
==================================

1 Ports
=======

Ashuelot-FCU is seen at the ports of ``fcu_top``. Every port is synchronous
to ``core_clk`` except the AXI4-Lite port, which is synchronous to
``cfg_clk``. Per-slice ports are packed vectors, and slice s uses bits
``[s*W +: W]`` of a port of width 8W. The ports are listed in the table below.

=====================  ===  =====  ==========================================
port                   dir  width  description
=====================  ===  =====  ==========================================
core_clk               in   1      core clock, 943 ps
core_rst_n             in   1      core domain reset, active low, synchronous
cfg_rst_n              in   1      configuration domain reset, active low,
                                   synchronous to cfg_clk
cfg_phase              out  1      high in the core_clk cycle that ends on a
                                   cfg_clk rising edge
cmd_valid              in   1      clear command valid
cmd_ready              out  1      clear command accepted when both high
cmd_data               in   96     clear command (section 1.1)
cpl_valid              out  1      completion valid
cpl_ready              in   1      completion taken when both high
cpl_data               out  16     completion (section 1.2)
l2w_valid              in   8      L2 partial write valid, one per slice
l2w_ready              out  8      L2 partial write accepted when both high
l2w_data               in   320    L2 partial write, 40 bits per slice
lkp_valid              in   8      lookup request, one per slice
lkp_addr               in   256    lookup tile address, 32 bits per slice
lkp_state              out  32     lookup result, 4 bits per slice
lkp_state_valid        out  8      lookup result valid, one per slice
axi_awvalid            in   1      AXI4-Lite write address valid
axi_awready            out  1      AXI4-Lite write address ready
axi_awaddr             in   12     AXI4-Lite write byte address
axi_wvalid             in   1      AXI4-Lite write data valid
axi_wready             out  1      AXI4-Lite write data ready
axi_wdata              in   32     AXI4-Lite write data
axi_wstrb              in   4      AXI4-Lite write byte strobes
axi_bvalid             out  1      AXI4-Lite write response valid
axi_bready             in   1      AXI4-Lite write response ready
axi_bresp              out  2      AXI4-Lite write response
axi_arvalid            in   1      AXI4-Lite read address valid
axi_arready            out  1      AXI4-Lite read address ready
axi_araddr             in   12     AXI4-Lite read byte address
axi_rvalid             out  1      AXI4-Lite read data valid
axi_rready             in   1      AXI4-Lite read data ready
axi_rdata              out  32     AXI4-Lite read data
axi_rresp              out  2      AXI4-Lite read response
scan_en                in   1      scan shift enable
scan_in                in   18     scan chain inputs
scan_out               out  18     scan chain outputs
=====================  ===  =====  ==========================================

The AXI4-Lite port carries no protection signals. Scan chains 0 and 1 are
those of the top, and chains 2s+2 and 2s+3 are those of slice s.

1.1 Clear command
-----------------

A clear command sets every tile of a range of the render-target window to
one entry of the clear-value table. Its fields are listed below.

===============  ==========  =================================================
bits             field       meaning
===============  ==========  =================================================
cmd_data[95:88]  tag         returned with the completion
cmd_data[87:56]  value       clear value, looked up in the clear-value table
cmd_data[55:24]  base        first tile address of the range
cmd_data[23:0]   count       number of tiles in the range
===============  ==========  =================================================

The clear value is compared with the eight table entries, and the lowest
matching index i gives the state code 8 + i. The range is base to
base + count - 1, computed without wrapping, and is clipped to the window of
this unit (section 2.1).

1.2 Completion
--------------

One completion is returned for every accepted clear command, in the order in
which the commands were accepted. A completion is returned only after the
clear has reached every tile of its clipped range in the SRAMs.

==============  ==========  =================================================
bits            field       meaning
==============  ==========  =================================================
cpl_data[15:8]  tag         the command's tag
cpl_data[7:0]   status      0x00 done, 0x01 clear value not in the table
==============  ==========  =================================================

A command with status 0x01 changes no tile. A command of count 0, or one whose
range lies wholly outside the window, changes no tile and completes with
status 0x00, or 0x01 when its value is not in the table.

1.3 L2 partial write
--------------------

An L2 partial write sets the masked state bits of one tile and keeps the
others. The fields of slice s are in ``l2w_data[40*s +: 40]`` as listed
below.

==============  ==========  =================================================
bits            field       meaning
==============  ==========  =================================================
[39:8]          address     tile address
[7:4]           state       new state bits
[3:0]           mask        bit i set: state bit i is written
==============  ==========  =================================================

A write whose address is not in this slice's part of the window (section 2.1)
is accepted and changes nothing. ``l2w_ready`` is flow control for the
slice's write buffer and is low while the slice is in reset or runs BIST.

1.4 Lookup
----------

A lookup returns the state of one tile. ``lkp_valid[s]`` and the address are
sampled in every cycle, and the result appears on ``lkp_state`` with
``lkp_state_valid`` high exactly LOOKUP_LATENCY = 5 cycles later. A lookup
has no ready. ``lkp_state_valid`` stays low, and ``lkp_state`` is 0, for a
lookup whose address is not in the slice's part of the window, for a lookup
made while the core domain is in reset (section 5) or BIST runs (section 4.4),
and in every cycle with no lookup result.

2 Addressing
============

2.1 Tile address
----------------

A tile is 256 bytes, and its tile address T is the byte address divided by
256. The fields of T are listed below.

==========  =================================================================
bits of T   meaning
==========  =================================================================
[3:0]       tile within the 4 KB chunk, and within the 64-bit SRAM word
            (state in word bits 4t+3 to 4t)
[6:4]       slice
[7]         unit, compared with CTRL.unit
[9:8]       bank
[17:10]     word address in the bank
[31:18]     window, compared with WINDOW.base
==========  =================================================================

A tile belongs to this unit when T[31:18] equals WINDOW.base and T[7] equals
CTRL.unit, and to slice s of it when T[6:4] equals s. Its local tile number
in the slice is {T[17:8], T[3:0]}, from 0 to 16,383.

2.2 Tile state
--------------

The state is 4 bits. Codes 8 to 15 mean cleared to clear-value table entry
0 to 7. Codes 0 to 7 are compression formats of the L2 and the compression
unit, and 0 is uncompressed. The unit gives no meaning to codes 0 to 7. After
BIST every tile holds 0. After power-up the state is unknown until written.

3 Registers
===========

The registers are reached through the AXI4-Lite port with 32-bit accesses.
An access returns SLVERR, and changes nothing, when its address is not in the
table below or not a multiple of 4, and when it reaches a register marked
"core" during a core reset (section 5). A write to a read-only register
returns SLVERR. Byte strobes apply to every writable field. The registers
are listed below.

=======  ==============  ====  ====  ==============================================
offset   name            kind  dom   fields
=======  ==============  ====  ====  ==============================================
0x000    CTRL            rw    cfg   [0] unit: this unit's value of T[7]
0x004    WINDOW          rw    cfg   [13:0] base: the window, T[31:18]
0x008    STATUS          ro    core  [0] idle, [1] bist_busy, [2] bist_done,
                                     [3] bist_refused
0x00C    BIST_CTRL       wo    core  [0] start: write 1 to start BIST
0x010    BIST_FAIL       ro    core  [31:0] fail flag of each macro, bit 4s+b for
                                     slice s, bank b
0x020    CLEAR_VALUE0    rw    cfg   [31:0] clear-value table entry 0
...      ...             ...   ...   ...
0x03C    CLEAR_VALUE7    rw    cfg   [31:0] clear-value table entry 7
=======  ==============  ====  ====  ==============================================

Every writable field resets to 0 when its domain is reset. Bits outside the
listed fields read 0 and ignore writes, and a read of BIST_CTRL returns 0.
STATUS.idle is high when no clear is outstanding and no L2 write is in
flight in any slice. A clear is outstanding from its acceptance until its
completion is taken. STATUS.idle lags the unit by up to three core_clk
cycles, and it does not count BIST.

STATUS.bist_done and BIST_FAIL hold the result of the last BIST run until
the next start or core reset. A start written while STATUS.idle is low, or
while BIST runs, is refused. The write then returns SLVERR, and
STATUS.bist_refused is set until the next accepted start or core reset.

The clear-value table, CTRL and WINDOW are read by the core domain in every
cycle. Software changes them only while STATUS.idle is high. A change made
while traffic is in flight is taken by each command, write and lookup at
some point in its pipeline, so its outcome is not defined by this document.

4 Order of requests
===================

4.1 Acceptance order
--------------------

Clears, L2 writes and lookups take effect in the order in which the ports of
``fcu_top`` accept them. A clear is accepted when ``cmd_valid`` and
``cmd_ready`` are high, a write when ``l2w_valid`` and ``l2w_ready`` are high,
and a lookup in every cycle in which ``lkp_valid`` is high and the core
domain is not in reset. Within one cycle, a clear is older than a write or
a lookup, and a write is older than a lookup of the same slice.

A lookup returns the state that its tile has after every older clear and
write and before any younger one, whether or not those have reached the
SRAM. The cases in which requests meet on one tile, word or bank are listed
below with their outcome.

====  ==================================================  ==========================================
case  requests                                            outcome
====  ==================================================  ==========================================
O1    clear C, then write W to a tile in C's range         tile holds C's code with W's bits
O2    write W, then clear C over W's tile                  tile holds C's code
O3    write and clear accepted in the same cycle           the clear is older (O1)
O4    write W1 then W2 to one tile                         W2's masked bits over W1's
O5    writes to two tiles of one word                      both land, in either order
O6    lookup after a write to its tile, in any cycle       sees the write, also while the write
      from the write's acceptance on                       waits in the buffer
O7    lookup and write accepted in the same cycle          the lookup sees the write
O8    lookup after a clear over its tile, from the         sees the clear's code, also before the
      cycle of the clear's acceptance on                   clear reaches the tile
O9    lookup before a clear, accepted in the cycle         sees the state before the clear
      before
O10   clears C1 then C2 over one tile                      C2's code
O11   clear C1, write W, clear C2, all over one tile       C2's code
O12   clear C over part of a word, write W to another      both: C's tiles hold C's code, W's tile
      tile of the same word                                W's bits, in any relative cycle
O13   clear over a tile, lookup in the same cycle          the lookup sees the clear's code
O14   two clears over disjoint ranges                      completed in acceptance order
====  ==================================================  ==========================================

4.2 Flow control and stalls
---------------------------

Each slice holds at most SB_DEPTH = 12 open clear ranges. A clear is accepted
only when every slice has an entry reserved for it, so a clear waits at
``cmd_ready`` while any slice has SB_DEPTH ranges open or reserved, and also
while 32 commands are outstanding. A slice whose part of a clear is empty
gives its reservation back once the split is known.

A write waits in the slice's write buffer, with ``l2w_ready`` low once the
buffer is full, in these cases:

- an older open range that covers the write's word is not yet the range being
  swept in that bank;
- the write's word is being read and written back by the sweep;
- its bank is taken by a lookup or a write-back in that cycle;
- the write is read and written back, and its bank holds another read and
  write-back between its read and its write-back;
- an older write waits, because writes are placed in order;
- an earlier write to the same word has not yet made its last access, and
  for one cycle after it.

With none of these, a slice accepts one write per cycle. Writes alone in a
rotation of the four banks are accepted at that rate. A read and write-back
holds its bank for three cycles, so writes alone that are read and written
back in one bank are accepted at one in three cycles (0.338 in bench run
test=workload), and in random banks at 0.598 in the same run.

A lookup never waits. A stream of lookups to one bank in every cycle stops
the sweep and the writes of that bank until it ends.

4.3 Bank cost
-------------

A lookup costs its bank one cycle. A write to a whole word of the range being
swept in its bank, not written since the range became active, costs one
cycle. Any other write is read and written back and costs two cycles, and
this is the open item of the bank-cost target (specification, section 6.4).

4.4 BIST and traffic
--------------------

A BIST start is accepted only while STATUS.idle is high. While BIST runs,
``cmd_ready`` and ``l2w_ready`` are low, and lookups return with
``lkp_state_valid`` low. It runs March C- on the 32 SRAMs at once, 2,560
accesses in each bank, and takes effect within 16 cycles of the accepted
start. Work accepted in those 16 cycles may take effect before BIST, which
then overwrites it, or after it, and a lookup then may give no result. A
clear offered while BIST runs waits and is accepted after it.

5 Resets
========

Each reset is synchronous to its own clock and must be held for at least two
cycles of that clock. The logic takes the reset at the third edge after the
one that samples it. Results shown before that edge are still given, except
the AXI4-Lite responses (below), and work in flight at that edge is dropped,
transfers taken at the two edges before it included. The domain's ports accept nothing from the third cycle after the
first clock edge that samples the reset asserted, and accept again from the
third cycle after the first edge that samples it released. The outcome of a
reset of each domain alone is listed below.

================  ===========================================  ===========================================
event             core domain                                  configuration domain
================  ===========================================  ===========================================
core_rst_n alone  Every clear, write and lookup in flight is   Registers keep their values. An access to a
                  dropped without a completion, and the ports  core register returns SLVERR when its
                  accept nothing. Tiles of dropped clears and  ``axi_bvalid`` or ``axi_rvalid`` rises at a
                  writes hold any mix of old and new state,    core_clk edge from the third after the one
                  and other tiles keep theirs. BIST stops      that samples core_rst_n asserted to the
                  with its result lost.                        second after the one that samples it
                                                               released. STATUS.idle can read 0 until the
                                                               fifth core_clk edge after that release.
cfg_rst_n alone   Work in flight continues, and writes and     Registers return to 0. An access in flight
                  lookups are still accepted. ``cmd_ready``    is dropped, and the port accepts nothing
                  is low from the core_clk cycle that ends on  until the reset has ended. ``axi_bvalid``
                  the second cfg_clk edge after the one that   and ``axi_rvalid`` fall at the edge that
                  samples cfg_rst_n asserted until the one     samples cfg_rst_n asserted and stay low
                  that ends on the second cfg_clk edge after   until then, so no response of an access
                  the one that samples it released. Work       from before the reset is given. A BIST
                  accepted from the edge that samples the      start written before a cfg reset may
                  reset until two core_clk cycles after the    still run, as STATUS shows.
                  third cfg_clk edge may see the old values
                  or the reset values. Later work is judged
                  against the reset values.
both              As core_rst_n alone.                         As cfg_rst_n alone.
================  ===========================================  ===========================================

cfg_clk keeps running during a reset of either domain alone. Once both
resets have been sampled asserted together at nine core_clk edges in a row,
cfg_clk stops from the next edge. It restarts one edge after either is
sampled released, and the unit then holds both domains in reset for 12 more
core_clk cycles, so that the configuration domain sees six cfg_clk edges in
reset; a release sampled at the edge right after the ninth is held in the
same way. A shorter overlap leaves cfg_clk running, and each
domain then leaves reset with its own pin. The AXI4-Lite master must keep its valid signals low until then,
because after power-up the register block has had no clock edge. After both resets are released together, the ports accept again within
24 core_clk cycles.
