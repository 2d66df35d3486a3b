.. ==========================================================================
.. specification.rst : Ashuelot-FCU design specification
.. ==========================================================================

===========================
Ashuelot-FCU specification
===========================

1 Design
========

Ashuelot-FCU keeps the fast-clear and compression state of one half of the
render-target window of a desktop GPU. It serves eight memory channels with
one slice each. A ranged clear enters the top, is cut at the 4 KB channel
interleave into one subrange for each slice, swept into the slices'
metadata SRAMs at 64 tiles per cycle per slice, and completed in command
order. Each slice also takes partial-tile writes from its L2 and answers one
tile lookup per cycle for the compression unit.

The state is 4 bits per 256-byte tile. Each slice holds 16,384 tiles in four
256x64 single-port SRAM banks, so the unit holds 32 SRAMs. Ports, registers,
addressing and the order of requests are given in the interface description,
which is part of this specification.

The unit is built in two levels. ``fcu_slice`` is hardened once and placed
eight times. ``fcu_top`` holds the command path, the completion tracker, the
configuration registers and the clock divider. The main parameters are
listed below.

==============  =====  ======================================================
parameter       value  meaning
==============  =====  ======================================================
SB_DEPTH        12     open clear ranges per slice (8 to 24 allowed)
TRACK_DEPTH     32     outstanding clear commands
WBUF_DEPTH      6      L2 writes buffered per slice after the order point
LOOKUP_LATENCY  5      cycles from lookup request to result
==============  =====  ======================================================

SB_DEPTH is set at the first synthesis to bring the slice nearest 24,000
cells (section 9). TRACK_DEPTH exceeds SB_DEPTH, so a full scoreboard can
occur.

The RTL is frozen at commit 8df053b. A later change to it needs a reason
from a sign-off report, a review or a failing test, and is listed with that
reason in the run log.

2 Clocks and resets
===================

2.1 Clocks
----------

``core_clk`` is the only clock input, at 943 ps. ``cfg_clk`` is core_clk
gated by an integrated clock gate whose enable toggles every cycle, so it
rises on every second core_clk rising edge and is high for half a core_clk
period. Its period is 1,886 ps. Both clocks are balanced in one tree, and
paths between them are timed as synchronous paths without synchronizers.
Only the AXI4-Lite register block runs on cfg_clk. ``cfg_phase`` is a
registered copy of the gate enable, high in the core_clk cycle that ends on
a cfg_clk rising edge, so that the outside can drive the AXI4-Lite port from
core_clk.

In scan shift every clock gate passes every edge, because its test enable is
tied to ``scan_en``, and cfg_clk runs at the scan clock of 10 ns.

2.2 Resets
----------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own
clock. Each is taken through two registers and distributed from there as
registered copies, and each unit registers its copy once more, so a reset
acts on the logic three cycles after it is sampled. Every ready is cleared from a copy one stage
ahead of the logic behind it, so no port accepts a transfer in the cycle in
which that logic enters reset. The AXI4-Lite response valids fall at the
edge that samples cfg_rst_n asserted and stay low until the register block's
own reset has ended.

The divider's enable toggle is reset only while both resets are asserted, so
a reset of one domain alone neither stops nor speeds cfg_clk. One register
takes both reset pins, and the toggle's reset is decoded from registers
alone, so no pin reaches the divider's registers through logic in the
cycle that samples it. The toggle is reset at each edge that follows nine
samples of both pins asserted in a row, which gives the register block
three cfg_clk edges to take its reset and lower its handshakes before
cfg_clk stops. An overlap of both resets of eight core_clk cycles or fewer
leaves the toggle running, and the internal resets then end with the
pins. At the edge that samples a release the toggle can still be reset
once; the internal resets are then held from that edge on, so the release
reaches the reset pipelines only after the extension below, and nothing is
reset after the ports have reopened. Nothing from the cfg_clk domain joins
the toggle's reset, because that domain has no clock while the toggle is
held. When the toggle leaves reset, the divider holds both internal resets
asserted for 12 more core_clk cycles, which gives the configuration domain
six cfg_clk edges in reset. A release of both resets together therefore
resets the register block. The outcome of each reset is
given in the interface description (section 5).

3 Top
=====

3.1 Units
---------

The top's units are listed in data-flow order.

==================  ==========================================================
unit                function
==================  ==========================================================
fcu_cmd_intake      registers the command, matches the clear value against
                    the table, computes the last tile and clips the range to
                    the window, assigns a tracker slot
fcu_splitter        computes each slice's local subrange, or empty
fcu_cmd_queue x8    per-slice boundary register and scoreboard reservation
                    count
fcu_tracker         32 outstanding commands, one pending bit per slice,
                    completions in command order
fcu_axil_regs       AXI4-Lite slave on cfg_clk with the registers
fcu_clock_divider   cfg_clk gate, cfg_phase and the reset extension
fcu_reset_sync      two-stage reset register with registered copies
==================  ==========================================================

3.2 Clear pipeline
------------------

A clear accepted in cycle 0 reaches every slice at a fixed latency. The
stages are listed below, each a register that holds the clear in the cycle
given.

=====  ======================  ==============================================
cycle  register                work done in the cycle before
=====  ======================  ==============================================
1      intake command           port register
2      intake result            table match, last = base + count - 1 (33 bits),
                                clip to the window
3      slice subrange (top)     per-slice first and last local tile, empty
4      slice subrange (slice)   wire and repeaters only
5      scoreboard entry         written at the end of cycle 4
=====  ======================  ==============================================

A clear is accepted only when each of the eight fcu_cmd_queue counts shows a
free scoreboard entry, a tracker slot is free, BIST does not run and neither
domain is in reset. ``cmd_ready`` is a register. Each accepted clear takes one
entry from every slice's count. The count is given back at cycle 3 for a
slice whose subrange is empty, and when the slice retires the range
otherwise. The subrange therefore never waits, and it reaches the scoreboard
in cycle 5 after acceptance in every case.

3.3 Splitting
-------------

A clear's range is clipped to the window W = WINDOW.base. With
first = max(base, W * 2^18) and last = min(base + count - 1, W * 2^18 +
2^18 - 1), the range is empty when count is 0, when base + count - 1 is
below W * 2^18, or when base is above W * 2^18 + 2^18 - 1. The unit bit T[7]
of the range is not clipped, because it is interleaved with the slices.

For slice s, let k = {CTRL.unit, s}, the value of T[7:4] of its tiles. The
local tile number of a tile address X of this slice is {X[17:8], X[3:0]}. The
slice's first local tile is

- {first[17:8], first[3:0]} when first[7:4] = k,
- {first[17:8], 0000} when first[7:4] < k,
- {first[17:8] + 1, 0000} when first[7:4] > k, empty if this passes 1,023.

Its last local tile is

- {last[17:8], last[3:0]} when last[7:4] = k,
- {last[17:8], 1111} when last[7:4] > k,
- {last[17:8] - 1, 1111} when last[7:4] < k, empty if this is below 0.

The subrange is also empty when its first local tile exceeds its last. A
clear aligned to 256 KB covers one whole word in each bank of every slice per
256 KB and gives each slice a subrange of whole words.

3.4 Completion
--------------

The tracker holds TRACK_DEPTH = 32 commands in a ring. A command's entry is
written at acceptance with its tag, status and eight pending bits set. A
pending bit is cleared when the slice's subrange is empty or when the slice
retires the range. A slice reports a retired range by its tracker slot
number. The oldest entry is completed when its pending bits are all clear,
through a registered ``cpl_valid`` and ``cpl_data``. A command whose value is
not in the table is treated as empty in every slice and completes with
status 0x01.

4 Slice
=======

4.1 Ports
---------

Every slice port is registered inside the slice, and every top signal into a
slice leaves a top register, except the L2 write and lookup ports, which run
from the die edge to the slice's outer edge. The ports of ``fcu_slice`` are
listed below.

===============  ===  =====  =================================================
port             dir  width  description
===============  ===  =====  =================================================
core_clk         in   1      core clock
core_rst_n       in   1      registered copy of the top's core reset
slice_id         in   3      slice number, tied at the top
cfg_window       in   14     WINDOW.base
cfg_unit         in   1      CTRL.unit
sub_valid        in   1      non-empty subrange of an accepted clear
sub_first        in   14     first local tile
sub_last         in   14     last local tile
sub_code         in   4      state code, 8 to 15
sub_slot         in   5      tracker slot
ret_valid        out  1      a range has retired
ret_slot         out  5      its tracker slot
l2w_valid        in   1      L2 partial write
l2w_ready        out  1
l2w_data         in   40
lkp_valid        in   1      lookup
lkp_addr         in   32
lkp_state        out  4
lkp_state_valid  out  1
idle             out  1      no write in flight and no open range
bist_start       in   1      one-cycle start pulse
bist_busy        out  1
bist_fail        out  4      fail flag of each bank, held until the next start
                             or core reset
scan_en          in   1
scan_in          in   2
scan_out         out  2
===============  ===  =====  =================================================

At most SB_DEPTH subranges are open at a slice, and one may be sent in the
cycle of a ``ret_valid``, in the entry that it frees.

4.2 Units
---------

The slice's units are listed below.

===================  =========================================================
unit                 function
===================  =========================================================
fcu_scoreboard       SB_DEPTH open ranges in a ring, allocated in acceptance
                     order and retired in the same order
fcu_walker           one sweep pointer and 256 done bits per bank
fcu_l2_write         write pipeline to the order point, write buffer, and the
                     write unit that places each write
fcu_lookup           fixed-latency lookup with the range and write merge
fcu_bank_arbiter x4  one access per bank per cycle
fcu_mbist            March C- on the four banks
fcu_sram x4          wrapper around ``fakeram_256x64`` with the BIST mux
fcu_clock_gate       wrapper around the ASAP7 integrated clock gate
===================  =========================================================

4.3 Order point
---------------

Order is kept by position in the pipeline and not by counting. A clear
accepted in cycle 0 writes its scoreboard entry at the end of cycle 4. A
write accepted in cycle 0 passes four register stages and enters the write
buffer at the end of cycle 4. The end of cycle 4 is the order point. At
the order point the write takes an age mask of SB_DEPTH bits, which is the
set of entries valid in cycle 5. Those ranges are older than the write, and
every range written later is younger. An entry's bit is cleared in every
mask when the entry retires, so a reused entry is never taken as older.

A write that is not for this slice's part of the window is dropped before
the order point. ``l2w_ready`` is a register, high only while the write
buffer has room for every write that the four stages may still bring.

4.4 Scoreboard
--------------

An entry holds the range's first and last local tile, its state code, its
tracker slot and one done flag per bank. The flag of a bank is set at once
when the range has no word in that bank. Local chunk c = tile[13:4] is word
c[9:2] of bank c[1:0]. A word of the range is whole when all 16 of its tiles
lie in the range, else partial.

Only the head entry retires, when all four of its flags are set. A bank can
finish a younger range while another bank still sweeps an older one, so a
younger entry with all flags set waits for the older ones (section 11). One
entry retires per cycle at most, and the retirement is sent to the top as
``ret_valid`` with its slot.

4.5 Walker
----------

Each bank sweeps its active range, the oldest entry whose flag for that bank
is clear. Its pointer runs from the range's first word in the bank to its
last. For each word:

- a word whose done bit is set is skipped, at no bank cost;
- a whole word is written in one access with the code in all 16 tiles;
- a partial word is read and written back with the code in its tiles of
  the range;
- a word is not started while a write older than the range, to the same bank
  and word, waits in the write buffer, or while the write unit holds the word
  for a read and write-back.

The pointer passes a word at the end of the cycle of its last access. After
the last word the bank sets the entry's flag, clears its 256 done bits and
takes the next entry with no idle cycle. A range is swept in bank b at word a when the entry's flag for b is
set, or when it is the bank's active range and the pointer has passed a or
done bit a is set.

The done bits of a bank belong to its active range. Done bit a is set at the
end of the last access of a write younger than the range that is placed in
word a. It tells the walker to skip the word, and tells lookups and writes
that the SRAM holds the clear. When the bank changes range between a write's
check and its last access, the write is still placed as decided but sets no
done bit, because the new range is younger than the write and waits for it
(section 11).

4.6 Write unit
--------------

The write unit takes the writes from the head of the buffer one at a time, in
order. For the head write W to tile t of word a in bank b, the covering
ranges are the entries in W's age mask that cover word a and whose flag for
b is clear. W is placed as follows.

==========================================  ====================================
covering ranges                             placement
==========================================  ====================================
none                                        read, merge W, write back
only the bank's active range R, word whole  one write: R's code in all tiles,
and done bit a clear                        then W's bits; done bit a set
only R, word partial, done bit a clear      read, R's code in R's tiles, W's
                                            bits, write back; done bit a set
only R, done bit a set                      read, merge W, write back
any range that is not the bank's active     W waits
range
==========================================  ====================================

The check is made in one cycle and registered in the plan, and the access
follows in the next. The plan is free again once its first access is
granted. A write that is read and written back then waits for its
write-back in its bank's flight register, and its write-back sets the done
bit. Between a read and its write-back the word is held: neither the walker
nor the write unit starts another access to it, and the bank starts no
other read. Lookups merge the writes in the plan and the flight registers
as they merge the buffer, so a write is seen until it has landed. A write
waits while an earlier write to its word is in the plan or in a flight
register, and one cycle more for the done bit.

4.7 Bank arbiter
----------------

Each bank takes one access per cycle. A lookup has the highest priority and
is always granted. Next come the write-backs of reads in flight, then the
write unit, then the walker. The walker is served first after it has lost
three cycles to the write unit, so that writes to one bank cannot stop its
sweep. A turn that the walker cannot use passes to the write unit.

4.8 Lookup
----------

A lookup accepted in cycle 0 passes these stages.

=====  ==================================================================
cycle  work
=====  ==================================================================
1      input register
2      address decode: this slice's part of the window, bank, word, tile
3      bank access. Compare the tile with every valid entry and with the
       subrange register, take the youngest covering range that has not
       swept the word, and read the bank's done bit
4      SRAM data, 64-to-4 select, compare with the subrange register,
       merge of older writes, output register
5      ``lkp_state`` and ``lkp_state_valid``
=====  ==================================================================

In cycle 3 the scoreboard holds every range accepted before cycle -1, and
the subrange register holds the clear accepted in cycle -1. In cycle 4 the
subrange register holds the clear accepted in cycle 0, which is older than
the lookup. No access other than the lookup reaches the bank at the end of
cycle 3, so the scoreboard of cycle 3 agrees with the SRAM data read then.

The result is formed in cycle 4. The base is the code of the youngest
covering range that has not swept the word, or the SRAM data when there is
none. Over it the buffered writes to the tile are applied oldest first,
leaving out those older than that range, and then the write in the last
stage before the order point, which was accepted in cycle 0.

4.9 BIST
--------

fcu_mbist runs March C- on the four banks in parallel: ascending w0;
ascending r0, w1; ascending r1, w0; descending r0, w1; descending r1, w0;
ascending r0. The data backgrounds are all zeros and all ones. A bank's fail
flag is set at the first mismatch. BIST takes the banks through the fcu_sram
multiplexers, and every tile holds 0 afterwards. Lookups accepted from two
cycles before ``bist_start`` until BIST ends give no result. The top accepts a
start only while STATUS.idle is high (interface description, section 4.4).

4.10 Clock gating
-----------------

Registers are gated by hand-instantiated ``fcu_clock_gate`` cells, each for a
group of registers with one enable: scoreboard entries, write buffer
entries, pipeline stages, done bits in groups of 16, walker state and the
register files of the top. The gate's test enable is ``scan_en``.

5 Test
======

Every flip-flop is a scan flip-flop (SDFHx1, QN output). Scan ports are
declared in the RTL with outputs tied low, and the flow swaps the flops and
stitches the chains by placement. The slice has two chains and the top two
of its own, and each slice's chains reach top ports of their own. No chain
ends on the first stage of a reset register.

6 Performance
=============

6.1 Sweep
---------

With no other traffic, an aligned clear gives each bank one whole word per
cycle, so a slice clears 64 tiles per cycle. A full-window clear takes 256
cycles per slice, and an aligned clear of n words per bank completes within
n + 10 cycles of its acceptance.

6.2 Lookup latency
------------------

LOOKUP_LATENCY is 5 cycles, within the limit of 7.

6.3 Writes
----------

A slice accepts one write per cycle while the write buffer drains as fast.
The write unit places writes in order, one per cycle at best, and holds the
oldest in its plan until its bank grants it. The ready count takes every
write in the four stages before the order point as already in the buffer,
so WBUF_DEPTH is 6, the least that keeps ``l2w_ready`` high at one write per
cycle.

In the power virus, with a write offered and a lookup made to random tiles
of the slice in every cycle during a full-window aligned clear, the slice
accepts 0.67 writes per cycle (bench run test=workload). A lookup takes the
plan's bank in about a quarter of the cycles and always wins it. Over the
eight slices of that run (``make write-waits``) the plan waited for its
bank in 1,304 of 4,032 slice cycles, for a lookup in 989 of them, a
write-back in 207, a read and write-back in flight in 57 and the walker's
turn in 52. No write waited for an older range, and 8 waited for an earlier
write to their word. This falls short of the full write rate and is an open
item.

6.4 Bank cost of a read-modify-write
------------------------------------

The target is one cycle of a sweeping bank for each write. A write outside
the active range, or to a word already written since the range became
active, is read and written back and costs two cycles. This is an open item,
and the workload run reports the write acceptance rate during the power
virus.

7 Timing
========

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, hold also at FF,
setup uncertainty 30 ps and hold uncertainty 8 ps. The SRAM has a typical
view only, so its timing is derated by 10%, and every figure on an SRAM path
is an estimate. The paths known to be tight are the write unit's check into
its registered decision, the arbiter into the SRAM pins (50 ps setup) and the
SRAM data (218 ps clock to output, typical) into the lookup select.

The port budgets of the top are those of the specification's limits. A slice
port's budget is the top's less the top wire. The slice's L2 write and lookup
pins lie within 30 um of their die-edge ports, so their budget is 410 ps
against the top's 380 ps. The slice's other inputs come from top registers
in the spine and are given 470 ps.

8 Floorplan
===========

8.1 Slice
---------

The slice is a rectangle near 1.4:1, long side along the spine, sized for
54% starting utilization from the scan-swapped netlist. Drawn in R0, its
spine side is the south edge and its outer edge the north edge. A 12 x 12 um
keep-out for the channel's thermal sensor sits at the north-west corner. It
blocks cells and every layer through M9, and the slice's abstract carries an
obstruction on M1 to M9 over it.

The L2 write and lookup pins are on the north edge, and the subrange,
retirement, configuration, BIST, clock, reset and scan pins on the south
edge. The four SRAMs form a cluster on the north side at the east end, away
from the keep-out. Their pin edges face a shared channel where the bank
arbiters sit. The lookup and write pipelines lie between the north pins and
that channel, and the scoreboard and walker between the banks and the south
pins.

8.2 Top
-------

The slices sit in two rows of four either side of a horizontal spine, and
the lower row is mirrored about the x axis. Channels between slices are at
most 10 um. The spine holds all top logic. The command, completion, AXI4-Lite
and scan ports are on the west edge at the spine, and each slice's L2 write
and lookup ports lie on the die edge next to its outer edge.

9 Size
======

The size estimates are 24,000 cells per slice and 15,000 for the top logic,
207,000 placed cells in all with 32 macros.

The slice outline is fixed at RTL freeze from the scan-swapped netlist of
24,877 cells. Its area budget is listed below.

==========================  ==========
item                        area (um2)
==========================  ==========
standard cells              2,906.7
scan flop swap (2,763)      201.4
taps and end caps           54
SRAMs (4 x 16.72 x 42.0)    2,809.0
total                       5,971
==========================  ==========

At 54% the core needs 11,058 um2. The core is 125.28 x 89.10 um (1.41:1,
11,162 um2) in a die of 127.44 x 91.26 um, whose width is a common multiple
of the site and the M5 pitch and whose height is a whole number of row
pairs, so that a mirrored copy keeps its rails. Run S2 of the run log
starts at 54.0% utilization and reads 53.3% after placement.

The outline was kept when the write unit gained its flight registers and
two buffer entries (section 6.3). That netlist has 26,615 cells with 2,888
flops, and run S10 starts at 55.8% of the same core, within the
floorplan's band of 54 +- 2%.

10 Power
========

Slice signals use M1 to M6 and top signals M1 to M7. The slice's grid is M1
and M2 rails with M5 and M6 straps, and its supply pins are its M6 straps.
The M5 straps are at half the M6 pitch, so that the M1 and M2 rails meet
a stack to M5 every 2.7 um. Over each SRAM bank the M5 straps
meet the macro's M4 supply pins and extra M6 straps halve the M6 pitch,
and the macros' pin edges are kept free of extra straps. The top adds
M7 straps to the slices' M6 pins, and M8 and M9 carry power only.

Bumps are at a 50 um pitch, VDD and VSS alternating in a checkerboard on a
grid fixed to the die. Each bump is modelled as the M9 strap points inside a
16 um square centred on it, and a bump whose square overlaps a keep-out is
left out.

The static IR limit is 3% per rail at 1.25 times the power-virus load. Drop
is linear in load, so 3% / 1.25 = 2.4% applies at the virus load itself,
which is 15.1 mV at 0.63 V. The drops of the two levels add, and the limit
is shared as 0.8% (5.0 mV) for the slice, from its M6 pins to its cells, and
1.6% (10.1 mV) for the top, from the bumps to the slice pins. Each SRAM
counts as 3.5 mW, an estimate, and every IR and power figure that rests on
it is an estimate.

11 Model checking
=================

The ordering rules were model-checked with rumur before the slice RTL was
written, in two models that ``make model`` runs. Each is checked at the
smallest size at which requests collide, and each finishes in about two
minutes on four threads. The sizes are listed below.

=============  ===============================================  ==========
model          size                                             states
=============  ===============================================  ==========
messages       2 slices of 2 tiles, SB_DEPTH 2, 3 tracker       26,795,928
               slots, 1 buffered write, 3 clears, 2 writes,
               1 lookup
pipeline       SB_DEPTH 2, 2 buffered writes, 2 banks of 2      2,977,267
               words of 2 tiles, 2-bit states, 3 clears, 2
               writes, 2 lookups
=============  ===============================================  ==========

The message model checks completion order and status, that a command
completes only after its range has left every slice, lookups, the final tile
state and freedom from deadlock. It leaves out cycle timing, arbitration,
splitting and clipping, the clear-value table, BIST, resets and scan. The
pipeline model follows one slice cycle by cycle. It checks every lookup and
the final SRAM contents against acceptance order, that no older write is
still buffered when a younger clear reaches its tile, and freedom from
deadlock once traffic stops. It leaves out address decode, empty subranges,
BIST, resets and scan, and keeps only the last of the delay stages ahead of
the order point.

The pipeline model found two faults in the first version of this
specification, and both rules above were changed.

- Ranges can finish out of order. A write held in bank 0 delays a clear's
  word there while bank 1 finishes that clear and a younger one that has no
  word in bank 0. Retiring any finished entry then breaks the ring, so only
  the head retires (4.4).
- A done bit can belong to the wrong range. A write checked in the cycle in
  which its bank finishes a range is placed after the next range has become
  active, and its done bit makes that range skip the word. The write now
  sets no done bit in that case (4.5).

Where the specification left a choice, the models take the rules that the
RTL follows: one retirement per cycle, the done bit set with the write's
last access, a write checked only when the access stage is free, and a
walker pointer loaded with the next range's first word in the cycle in
which the bank finishes. Each counterexample is repeated at the ports as a
directed case of run test=order, over a window of relative cycles.

