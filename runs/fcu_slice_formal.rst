=====================================================================
Ashuelot-FCU: formal proofs of the surviving mutant and the port rule
=====================================================================

1 Mutant
========

Mutant 16 of the slice's sign-off draw survives every bench run. It holds
one OR gate of the walker's next-range search in bank 0 at 1. In the
mutated netlist of the draw the gate adds ``next_q[5]`` into bit 10 of
``above(next_q)``, the first call of ``above()`` inside
``oldest_after()`` for ``after_next``. That call then reads 1 for entry 10
whatever ``next_q`` holds.

In the draw of run S10 (commit 6cef7ad) the one survivor is mutant 17,
the same gate. Its select in that draw's mutated netlist ORs into the chain
that adds bits 0 to 9 of the search input, after bit 5, and the chain's end
is bit 10 of the vector that bank 0's ``after_next`` reads.

The result changes only when bank 0 loads entry 11 as its next range
while entry 10 and at least one of entries 0 to 9 are open for bank 0.
The mutant then picks entry 10, and the RTL picks the lowest open entry
below it. ``after_next`` is read only in cycles where ``load`` is
asserted, for ``next_valid`` and ``next_q``.

2 Check
=======

``make formal`` runs SymbiYosys on the unmodified slice RTL with a checker
bound into ``fcu_slice``. The checker recomputes ``oldest_after()`` with
the stuck gate and asserts that it equals the RTL's ``after_next`` in
every cycle where ``load`` is asserted, for all four banks. It also
asserts 31 invariants of the scoreboard ring and the walker (ring order,
reset copies, the count of open ranges), which close the induction and
are proven with it. The make target fails unless the proof passes, the
bad case in tests/cases gives a trace, and the cover is reached.

The one assumption is the subrange port rule. At the slice ports, the
subranges sent and not yet reported retired never exceed SB_DEPTH,
counting the cycle's ``sub_valid`` and ``ret_valid`` (specification,
section 3.2, and interface description, section 4.2). Section 4 proves
that the top keeps it.

The following table gives the three tasks and their results in the
main build, at the commit that added them, beside a routing run on eight
threads (yices through smtbmc, one thread each).

=======  =========================================  ==========================  =====
task     property                                   result                      time
=======  =========================================  ==========================  =====
proof    mutant 16's gate, four banks, 35 asserts   PASS, k-induction depth 12  152 s
refute   gate e 3, j 1 held at 0 (tests/cases)      FAIL as expected, step 8    10 s
reach    bank 0 loads entry 11 from a full ring     cover reached, step 25      11 s
=======  =========================================  ==========================  =====

The refute trace finishes entry 0 in bank 0 and loads entry 1 while
entries 3 and 4 are open and entry 2 is flagged empty for the bank. The
RTL picks entry 3, and the stuck gate would pick entry 4. The reach trace
shows that the port rule still lets a full, wrapped ring load entry 11
with entry 10 at its head. An abc pdr run on the same model proved all 35
assertions in 912 s as a second engine; without the invariants it ran
out of its 2,400 s at frame 24. That run is not part of the target.

3 Scope
=======

The proof is of the RTL, with the mutation written again in the checker.
That the checker's gate is the netlist's rests on reading the mutated
netlist of the draw. These inputs are left free, which only adds
behaviour: the bank grants and write-backs, the buffered writes, the done
bits placed by the write unit, and the walker's word flags
(``done_here``, ``at_last``, ``whole``). The SRAMs are black boxes, the
clock gates are turned into enables on ``core_clk``, and ``scan_en`` is
free.

Not covered by this run:

- the design's own assertions are removed from the model, because the
  free inputs break the interface rules that they rely on;
- SB_DEPTH from 9 to 11 and from 13 to 23 was not run (section 3.1);
- whether the benches catch the refute case's gate was not run.

The mutant still counts as surviving in the sign-off's tally (29 of 30),
since no bench can tell it from the design.

3.1 Other scoreboard depths
---------------------------

The specification allows SB_DEPTH from 8 to 24, and the design is built
at 12. ``make formal-depths`` runs the proof, refute and reach tasks at 8
and 24 entries. They are tasks of the same .sby file (``proof_8`` to
``reach_24``), which read the slice with ``-G SB_DEPTH``. CI does not run
this target, because the proof at 24 entries alone takes over eight
minutes.

Mutant 16 is a gate of the netlist at 12 entries, and no draw was made at
another depth. At 8 and 24 entries the checker holds the same OR at 1 at
the same place below the ring's last entry, entry SB_DEPTH - 2 of
``above(next_q)``, and keeps input 5. Held at 1, the gate sets that bit
whatever input it adds, so the input does not change the check. These
runs show that such a gate is harmless at those depths as well. They say
nothing about a mutant of a netlist synthesized at another depth.

The refute gate (entry 3, input 1, held at 0) and its trace use entries 0
to 4 only, which every allowed depth has, so one case file serves all
depths. The reach cover names the last entry and the one below it through
SB_DEPTH. It needs 2 x SB_DEPTH - 2 allocations, so the task at 24 entries
runs to depth 60.

Two changes to the slice tasks were needed for the other depths. The checker compared
``head`` and ``tail`` with SB_DEPTH cut to INDEX bits, which is 0 at 8
entries, and a run at 8 entries with that checker failed
``ring_contiguous`` at step 2. The bound is now compared as an integer,
which leaves the model at 12 as it was. At 24 entries the base case of
depth 12 was still at step 8 when the 1,200 s time-out ended the run,
though its induction had passed after 444 s. The log of that run ended
as follows.

.. code-block:: text

   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: engine_0 did not produce any traces
   DONE (TIMEOUT, rc=8)

The induction closes in two steps at every depth, so the proof at 24
entries runs to depth 4, with a base case of four steps and a time-out of
2,400 s. The refute task at 24 entries keeps depth 12. A run that ends in
TIMEOUT or UNKNOWN fails its make target, since sby then returns non-zero
and the status does not start with PASS.

The following table gives the nine slice tasks from one run of ``make
formal`` and one of ``make formal-depths`` at commit 28e9dc2, in a build
of their own, beside other runs on the machine (yices through smtbmc, the
base case and induction of a proof on one thread each). Every refute
fails ``after_next_unchanged``, in bank 0 at 8 and 12 entries and in bank
3 at 24.

=======  ========  ==========================  ==========================  =====
task     SB_DEPTH  property                    result                      time
=======  ========  ==========================  ==========================  =====
proof    8         stuck entry 6, 35 asserts   PASS, k-induction depth 12  11 s
refute   8         gate e 3, j 1 held at 0     FAIL as expected, step 8    2 s
reach    8         entry 7 from a full ring    cover reached, step 17      2 s
proof    12        stuck entry 10, 35 asserts  PASS, k-induction depth 12  37 s
refute   12        gate e 3, j 1 held at 0     FAIL as expected, step 8    3 s
reach    12        entry 11 from a full ring   cover reached, step 25      4 s
proof    24        stuck entry 22, 35 asserts  PASS, k-induction depth 4   502 s
refute   24        gate e 3, j 1 held at 0     FAIL as expected, step 8    8 s
reach    24        entry 23 from a full ring   cover reached, step 49      30 s
=======  ========  ==========================  ==========================  =====

``make formal`` took 51 s in all and ``make formal-depths`` 587 s, with
its ten tasks one after another.

4 Port rule at the top
======================

``make formal-ports``, part of ``make formal``, proves at ``fcu_top`` that
the top keeps the subrange port rule at all eight slices. A checker bound
into ``fcu_top`` (tests/formal/fcu_subrange_ports_check.sv) asserts
``subrange_within_depth`` for every slice with the text of the slice
proof's assumption. The count is the same register, cleared while the
slice's scoreboard reset copy is low and otherwise stepped by the cycle's
``sub_valid`` and ``ret_valid`` at that slice's ports. The bound is
``outstanding + sub_valid <= SB_DEPTH + ret_valid``, with SB_DEPTH read
from the command queues' parameter (12 in the design), and the check is
off while that reset copy is low. The slices are black boxes, so the
checker rebuilds the copy as one register of the slice's ``core_rst_n``.
It equals the slice's own copies from the first clock edge on.

The checks start after a cycle, other than the first, in which the intake,
every queue and every slice were in reset together. Every core reset of
the top gives such a cycle, and the slice proof then starts too, with both
counts cleared in the same cycle.

A power-up value of a slice's reset copies can arm the slice's checker
before the top's first core reset, while the port rule is not yet proven.
The slice proof still holds from that reset on. Its model gives an initial
value to the checker's arming register alone, and every other register,
the slice's reset copies among them, starts free. The proof therefore
covers a run that starts in any cycle in which both of the slice's reset
copies are low, from any state of the slice, and so one that starts in
the cycle that arms the top's checks. In that cycle every slice's copies
are low, because they are registers of the same ``core_rst_n`` as the
copy that the top's checker rebuilds, and that cycle is not the first.
Cycles before it are outside both proofs.

The slice's script asserts the one initial value with ``select
-assert-none``. A run at 8 entries with the design's own assertions left
in, whose arming registers start at 0, stopped there as follows.

.. code-block:: text

   ERROR: Assertion failed: selection is not empty: a:init w:u_after_next_check.armed %d

The select came in at commit 318753c, after the runs in the tables. With
it, ``make formal`` and every slice task of ``make formal-depths`` were
run again and passed, the proof at 24 entries (``make formal-proof-24``)
at commit 80a987f in 645 s.

The top proof in turn assumes one rule of each slice (``retire_held``).
While the checks run, a slice raises ``ret_valid`` only when its count is
not zero. The slice proof gives this, since its invariant
``outstanding_counted`` makes the count equal to the open entries plus
``range_valid`` plus ``ret_valid``, and the top's checks start no earlier
than the slice's. Each proof thus assumes what the other proves, and each
assumption constrains only the other side's output, ``sub_valid`` for the
slice and ``ret_valid`` for the top. The slice's assumption reads its own
``ret_valid`` as well, but only to allow one more subrange in a cycle with
a retirement. The argument is sound because both
signals are register outputs, so their values in cycle t are set by the
cycles before it. The slice's guarantee in cycle t is a condition on its
registers and needs the rule only up to cycle t-1. The top's rule in cycle
t needs ``retire_held`` only up to cycle t-1, because the queue's count
bounds the sum in cycle t and a retirement in that cycle only raises the
bound. Induction over the cycles then gives both from the common reset on.
A run without ``retire_held`` fails at step 4, where a retirement with
nothing outstanding wraps the queue's count.

The intake, splitter, command queues and core reset synchronizer are the
RTL, with their clock gates turned into enables on ``core_clk``. The
slices, the tracker, the register block and the clock divider are black
boxes with free outputs, and the intake's copy of the cfg_clk reset is
cut, so the model holds no cfg_clk register. This only adds behaviour. The
tracker's room, the BIST block and the cfg_clk reset copy only gate
``cmd_ready``, the window, unit select and clear-value table change only
the data and which slices are empty, and the divider's held reset drives
the core reset synchronizer as a free input. The other top inputs and
``scan_en`` are free. Six invariants close the induction: the reset copies
agree, ``cmd_ready`` is low in reset, and for each slice the queue's count
equals the slice's count plus the clear in the intake's result register,
the subrange on the port and the reservation being given back. That count
plus the clear in the command register is at most SB_DEPTH, and below it
while ``cmd_ready`` is high.

The following table gives both tasks from a run of ``make formal`` in the
main checkout, beside other runs on the machine (yices through smtbmc).
The whole target, with the three slice tasks, took 139 s.

=======  =========================================  ==========================  =====
task     property                                   result                      time
=======  =========================================  ==========================  =====
proof    port rule at eight slices, 35 asserts      PASS, k-induction depth 24  6 s
refute   rule at SB_DEPTH - 1 (tests/cases)         FAIL as expected, step 17   7 s
=======  =========================================  ==========================  =====

The induction closes after four steps. An abc pdr run on the same model
proved all 35 assertions in 26 s. Without the invariants it ran out of its
2,400 s at frame 17. Neither pdr run is part of the target.

In the refute trace the top accepts twelve clears in consecutive cycles,
each with a subrange for slice 4, and slice 4 retires none, so the twelfth
subrange meets eleven outstanding. The same trace shows that the top fills
a slice's scoreboard while the checks run.

Not covered by this run:

- the tracker, the register block and the divider, which are cut;
- the queues' own assertions, which are removed because they start at a
  queue's reset copy alone;
- cycles before the top's first core reset;
- SB_DEPTH from 9 to 11 and from 13 to 23 (section 4.1).

4.1 Other scoreboard depths
---------------------------

``fcu_top`` fixes SB_DEPTH as a local parameter and passes it only to its
eight command queues. The port tasks at 8 and 24 entries (``proof_8`` to
``refute_24``, run by ``make formal-depths``) add ``fcu_queue_depth`` as a
second top. It holds only a defparam for each queue and is dropped at
``hierarchy``. The checker and the refute case take their depth from queue
0, so they follow the queues at every depth. The slices are black boxes,
so their own depth does not enter the model. The refute trace needs
SB_DEPTH + 5 steps, so the tasks at 24 entries run to depth 36.

The following table gives the six port tasks from the runs of section
3.1, at commit 28e9dc2.

=======  ========  ==================================  ==========================  =====
task     SB_DEPTH  property                            result                      time
=======  ========  ==================================  ==========================  =====
proof    8         port rule at eight slices           PASS, k-induction depth 24  2 s
refute   8         rule at SB_DEPTH - 1 (tests/cases)  FAIL as expected, step 13   1 s
proof    12        port rule at eight slices           PASS, k-induction depth 24  2 s
refute   12        rule at SB_DEPTH - 1 (tests/cases)  FAIL as expected, step 17   3 s
proof    24        port rule at eight slices           PASS, k-induction depth 36  8 s
refute   24        rule at SB_DEPTH - 1 (tests/cases)  FAIL as expected, step 29   15 s
=======  ========  ==================================  ==========================  =====

Each refute fails ``subrange_within_depth`` in the cycle in which one
slice's count, with that cycle's subrange, first exceeds SB_DEPTH - 1
(slice 6 at 8 entries, slice 4 at 12 and 24).
