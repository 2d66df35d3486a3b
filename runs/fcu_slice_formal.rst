===========================================================
Ashuelot-FCU slice: formal proof of the surviving mutant
===========================================================

1 Mutant
========

Mutant 16 of the slice's sign-off draw survives every bench run. It holds
one OR gate of the walker's next-range search in bank 0 at 1. In the
mutated netlist of the draw the gate adds ``next_q[5]`` into bit 10 of
``above(next_q)``, the first call of ``above()`` inside
``oldest_after()`` for ``after_next``. That call then reads 1 for entry 10
whatever ``next_q`` holds.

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
section 3.2, and interface description, section 4.2).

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

- the subrange port rule is assumed, not proven against the top's intake
  and command queues;
- the design's own assertions are removed from the model, because the
  free inputs break the interface rules that they rely on;
- only SB_DEPTH = 12 is proven;
- whether the benches catch the refute case's gate was not run.

The mutant still counts as surviving in the sign-off's tally (29 of 30),
since no bench can tell it from the design.
