================================================
Ashuelot-FCU: make signoff from a clean checkout
================================================

1 Run
=====

Run M1 is ``make signoff`` in a fresh clone of commit f1b9f0d, in a folder
of its own under /var/cache, with an empty HOME and the build folder empty.
It started at 23:08 UTC on 2026-12-21. The thread counts are those of the
committed flow: 8 for the slice's stages and the top's detailed routing,
4 for the top's other stages, 6 and 4 for the ECO passes.

The following table gives the stages that it finished, from the times
of their logs. Formal runs of 1 to 4 threads and two CI runs of up to 14
threads shared the machine for parts of it.

===============================================  ========  ========  =======
stages                                           start     end       time
===============================================  ========  ========  =======
slice synthesis to global route                  23:08     23:32     24 min
slice detailed routing, 8 threads                23:32     01:15     103 min
slice final report, threshold-swap ECO, 2 ECOs   01:15     01:48     33 min
top synthesis to global route, 4 threads         01:48     02:03     15 min
top detailed routing, 8 threads                  02:03     02:59     56 min
top final report, threshold-swap ECO, 2 ECOs     02:59     03:45     46 min
===============================================  ========  ========  =======

Both levels were built in 4 hours 37 minutes. The sign-off steps started
at 03:45. The slice's sign-off took 22 minutes and ended SIGNOFF PASS with
27 checks. Its figures are those of run S9, as the following lines of its
log show.

::

  figures: ... power_mw=19.714 period_ns=0.943 setup_slack_ns=0.019732
    hold_slack_ns=0.012073 timed_endpoints=11884 ...
  SIGNOFF PASS fcu_slice: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, goals, faults

2 Against runs S9 and T6
========================

Every result that run M1 wrote is the same as that of run S9 for the slice
and run T6 for the top. The following table lists what was compared, by
SHA-256. SPEF files were compared without their date line, and GDS files
without the dates in their library and cell records.

==========================  ================================================  ===================
level and variant           results                                           against S9 and T6
==========================  ================================================  ===================
slice, base                 netlist, DEF, routed database, SPEF               identical
slice, published views      LEF, Liberty at three corners, netlist, SDC,      identical
                            database, SPEF, synthesis netlist, floorplan
slice, published views      GDS                                               identical
top, route                  netlist, DEF, SDC, database, routed database,     identical
                            SPEF, GDS
top, vt, eco and eco2       netlist, DEF, SDC, database, SPEF, GDS            identical
==========================  ================================================  ===================

The sign-offs of runs S9 (SIGNOFF PASS, 27 checks) and T6 (SIGNOFF PASS,
29 checks) were therefore made on the same databases that ``make signoff``
builds from a clean checkout.

3 First part stopped
====================

The run was stopped at 04:53 UTC during the top's sign-off run, in which
25 checks had passed and none had failed (DRC and the checks after it had
not reported), because a whole make signoff takes about seven hours here,
more than a working session. Before commit 8c411eb, slice-publish gave
the slice's Liberty views a new date on every run, and ORFS would then
have built the top again from synthesis; since that commit it copies a
view only when its content changed.

4 Second part
=============

The same folder was brought to commit 27ea9ee, whose changes from
f1b9f0d are the formal proofs, the docs and that copy rule, and
``make signoff`` was run again there with an empty HOME. It started at
05:19 UTC on 2026-12-22 and ended at 07:19 with exit status 0, in 2 hours
0 minutes. Every ORFS stage of both levels reported nothing to be done;
only the GDS merge of each level's final variant ran again (16 s), as ORFS
runs it on every ``finish``. A top detailed routing of 8 threads, a top
flow of 4 and the sign-off's 6 shared the machine.

Every step of make signoff passed:

.. code-block:: text

   make signoff, exit status of each step (0 passed):
   fcu_slice         0
   fcu_top           0
   flat_timing       0
   flat_ir           0
   sram_power        0
   xcheck            0
   scan_shift        0
   scan_shift_slice  0
   vt_share          0
   slice_floorplan   0
   top_floorplan     0
   top_bumps         0

Its figures are those of runs S9 and T6 and of their flat runs:

=================  ==========================================================
step               figures
=================  ==========================================================
fcu_slice          SIGNOFF PASS, 27 checks; setup +19.7 ps, hold +12.1 ps,
                   19.714 mW
fcu_top            SIGNOFF PASS, 29 checks; setup +28.6 ps, hold +7.2 ps,
                   159.57 mW, 18 excepted endpoints
flat_timing        FLAT_TIMING PASS; func setup +10.5 ps at SS (top, flat),
                   hold +7.2 ps at FF; inside the slices +21.1 / +12.5 ps
flat_ir            FLAT IR PASS at 1.25 times the load: VDD 1.61%, VSS 1.39%
                   against 3%; the map it wrote is runs/fcu_ir_map.png as
                   committed, byte for byte
sram_power         SRAM POWER PASS; each SRAM 3.5 mW, 17.8% of the slice
xcheck             PASS on the RTL and the slice's final netlist; control
                   outputs known from cycle 9
scan_shift         PASS, 18 chains at the top with the slice in each copy;
                   2 chains in the slice, 2,763 scan flops
vt_share           SLVT 14.7% of the slice's cells, 7.4% of the top's
floorplan, bumps   slice and top floorplan checks passed; 44 bumps, 417
                   feed points, 0 failed
=================  ==========================================================

Run M1 has thus taken make signoff from a clean checkout through every
step with every step passed, in two parts: 4 hours 37 minutes to build
both levels and 38 minutes of sign-off in the first, 2 hours 0 minutes of
sign-off steps in the second. It has not run in one go.
