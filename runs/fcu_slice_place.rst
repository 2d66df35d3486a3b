.. ==========================================================================
.. fcu_slice_place.rst : slice runs through placement
.. ==========================================================================

=============================
fcu_slice runs to placement
=============================

1 Result
========

The slice was taken from RTL through detailed placement with ``make
slice-ci`` on 8 threads, from an empty build folder. Clocks are ideal and
wires are estimated from placement, so the figures below are those of the
placed database before the clock tree. The SRAM has a typical view only,
and every figure on an SRAM path is an estimate.

The figures of the final run are listed below.

============================  ===========
figure                        value
============================  ===========
standard cells                23,717
scan flops, two chains        1,382 + 1,381
clock gates                   100
cell area                     3,091.9 um2
outline                       127.44 x 91.26 um
starting utilization          54.0%
setup WNS at SS               +24.6 ps (scan_en to SE)
setup WNS at SS, functional   +64.6 ps
setup TNS at SS               0
hold WNS at FF                -0.5 ps (ideal clocks)
global route overflow         0
SLVT share of cells           20.3%
============================  ===========

The worst functional path runs inside the write unit, from a buffered
write (``u_l2_write.g_queue[1].tile_q[6]``) through 13 cells of its
placement check into ``u_l2_write.write_read``. Its data arrives at 825 ps,
of which 92 are clock to output, 522 logic, 137 buffers and 76 wire, over
24 um. The path from ``scan_en`` to the SE pins is timed only in the flow,
where the pin is left free for hold repair of the shift paths. Both
sign-off modes hold it.

The picture of the placed slice (fcu_slice_place.png, drawn by
``make slice-record``) shows the banks in dark grey with their pin edges
in yellow, the keep-out in red at the north-west corner and the pins in
white. Flops are coloured by unit: scoreboard orange, walker green, write
unit red, lookup purple, bank arbiters and wrappers cyan, BIST gold. Other
logic is blue-grey, and the M5 and M6 straps are the grey grid.

2 Floating SRAM grids
=====================

The first grid gave each SRAM its own M5 and M6 straps at half the core
pitch. The supply check on the placed database failed:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance g_bank\[0\].u_sram.u_macro/VSS ...
   [ERROR PSM-0069] Check connectivity failed on VSS.

An SRAM grid that has M6 straps of its own cuts the core's M6 straps over
the bank, and pdngen trims the grid's straps to its own M5 straps, so each
bank's grid touched nothing of the core grid. The SRAM grids now carry M5
only, the core M6 straps cross every bank, and the M6 straps midway
between them are added over the bank body after pdngen, with vias onto the
SRAM grid's M5. All M6 straps are supply pins.

The same check found the buffers of repair_design without supply
connections, because the flow applies the global connections only at its
final report. The connections are now applied again after detailed
placement. The checks before and after the two fixes are compared below.

=============================  ===================  =====================
check                          before               after
=============================  ===================  =====================
check_power_grid VDD, VSS      PSM-0069 on both     all shapes connected
supply pins off their net      every repair buffer  none
=============================  ===================  =====================

3 North pin span
================

With the L2 write and lookup pins free along the north edge, the pin
placer put them next to the keep-out, and the write and lookup pipelines
followed them to the north-west corner. The pins are now held to 60 um
centred on the SRAM cluster, so that the pipelines sit in the strip above
the banks and feed both channel mouths. The two spans were placed from
the same netlist and compare as follows.

=============================  ================  ==================
figure                         whole north edge  centred on cluster
=============================  ================  ==================
setup WNS, scan_en aside       +53.1 ps          +64.6 ps
setup WNS, all paths           +53.1 ps          +24.6 ps
global route overflow          0                 0
=============================  ================  ==================

Both spans meet the placed target, and a difference of 11 ps lies within
what one placement differs from another. The centred span was kept because
it places the pipelines as the floorplan of the specification describes.

4 Not checked
=============

Hold is not repaired before the clock tree, and the fast-corner figure
above is with ideal clocks. The clock tree, routing, extraction and IR
drop were not run. The SLVT share is measured here but not held by any
check.
