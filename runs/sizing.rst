.. ==========================================================================
.. sizing.rst : scoreboard depth from the first synthesis
.. ==========================================================================

==========================
SB_DEPTH from synthesis
==========================

1 Result
========

The statement of work sizes the slice at 24,000 cells and lets the
scoreboard depth move between 8 and 24 entries to meet it. The first ORFS
synthesis of the full slice, with SB_DEPTH at its planned 16, gave 26,631
cells and 5,901.7 um2 including the four SRAMs (synth_stat.txt of that
run). Generic Yosys counts of the same RTL at 8, 16 and 24 entries grow by
about 660 to 700 cells an entry, so 12 entries come nearest 24,000.

SB_DEPTH was set to 12 and the slice was synthesized and placed again. The
counts are compared below.

===============================  ============  ============
figure                           SB_DEPTH 16   SB_DEPTH 12
===============================  ============  ============
cells after synthesis            26,631        24,877
standard cells after placement   not kept      23,717
setup WNS at SS, placement       -31.3 ps      +24.6 ps
setup TNS at SS, placement       -893 ps       0
===============================  ============  ============

The placed count is lower than the synthesized one because placement
removes the buffers of synthesis before repair. TRACK_DEPTH stays at 32,
above SB_DEPTH, and the bench's run test=full_scoreboard shows
``cmd_ready`` falling with 12 clears open.

2 Notes
=======

The first run also used an earlier floorplan, so its slack is not a
measure of the depth alone. The count at 16 entries comes from that run's
synthesis report, which was not kept in runs/.
