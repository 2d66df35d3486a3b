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

3 Not run
=========

The run was stopped at 04:53 UTC during the top's sign-off run, in which
25 checks had passed and none had failed (DRC and the checks after it had
not reported), because a
whole make signoff takes about seven hours here, more than a working
session. The top's sign-off, flat timing, flat IR, the SRAM power share,
the four-state run, both scan shift runs, the Vt share and the floorplan
and bump checks did not run in it. Brought to commit 8c411eb or later and
run again in the same folder, make signoff finds every stage of both
levels done and starts at the sign-off steps, because slice-publish then
copies a view only when its content changed. Before it, the copy gave the slice's Liberty views a
new date, and ORFS would have built the top again from synthesis.
