.. ===========================================================================
.. r02_tile_place.rst -- tile placed at 31 entries
.. ===========================================================================

===============================
R02 Tile placement, 31 entries
===============================

The tile was taken through synthesis, floorplan and placement with
``make -C flow LEVEL=xrf_tile place`` at two threads. Its RTL and flow equal
those of commit 6dc6fc4. Timing is at SS (0.63 V, 100 C) with ideal clocks,
5% derates early and late, 30 ps setup and 8 ps hold uncertainty, scan flops
and clock gates in.

Results
=======

The main figures of the run are given in the following table.

=============================  =========================================
Figure                         Value
=============================  =========================================
Die                            112.32 x 56.16 um (2:1)
Core                           110.16 x 54.00 um
Starting utilization           58.0% of the placeable core
Placed utilization             57.6%
Placed cells (no taps)         22,034, of which 4,444 scan flops
Clock gates                    83
Buffers                        1,046
Threshold voltage              45.6% LVT, 54.4% RVT, 0.0% SLVT
Setup WNS, TNS at SS           0 ps, 0 ps (worst slack +139.9 ps)
Hold at SS, ideal clocks       +11.0 ps worst
Stage times                    synthesis 120 s, floorplan 46 s, place 231 s
=============================  =========================================

The three worst setup paths share a start point, the registered count copy of
entry group 0, and end at the stage-M landing register.

.. code-block:: text

      slack  lvl     cell     wire  path
      139.9   11    646.7     14.5  u_match.g_group[0].u_group.count[10]/QN -> u_match.landing[1]/D
      140.0   11    646.6     14.4  u_match.g_group[0].u_group.count[10]/QN -> u_match.landing[2]/D
      142.9   11    643.7     14.2  u_match.g_group[0].u_group.count[10]/QN -> u_match.landing[0]/D

The path is cell delay almost entirely: the 17-bit equality of the count copy
with an entry's next hit, the lowest-entry select in the group, the group
select and the AND-OR merge of the landing fields. A buffer with a fanout of
25 on the group's hit takes 80 ps of it. Nothing in the placed tile calls for
an RTL change.

The sensor corner holds no cell and no M1 to M4 shape, every bus pin sits on
M5 on the outer edge in bit order, and every flop is a scan flop; the
project's floorplan check (``checks/floorplan.tcl``) passed on the database
of the CI run of commit 3e06275 and failed as intended on its damaged copy.

Not run
=======

No clock tree, routing, extraction or fast corner. Hold at SS is with ideal
clocks. Scan chains were not stitched in this run.

.. image:: images/xrf_tile_place.png
   :width: 600
