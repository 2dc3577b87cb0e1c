.. ===========================================================================
.. r10_top_rebuild.rst -- top rebuilt on the routed tile's views
.. ===========================================================================

=====================================================
R10 Top rebuilt on the routed tile's views, routed
=====================================================

The top was rebuilt from synthesis against the routed tile's timing views
and given a new clock tree with the builder, and its detailed routing was
started. The flow is that of commit ddb1148 with ``ROUTE_END_ITERATION =
2``.

Tile views
==========

The tile's views had been written to one folder by every run. The early
checks of the test command write them from the placed tile, so the top of
run R08 was placed against clock-tree views, and a later test run left
placed views where the routed ones belonged. A placed view has ideal clocks
inside the tile, so its arcs leave out the tile's clock tree:

==================================  ==============  ==============
Figure at SS                        Placed view     Routed view
==================================  ==============  ==============
``keep_data[127]`` clock to output  128.4 ps        375.1 ps
Clock tree path, min and max rise   837 / 2,820 ps  235.3 / 298.9 ps
==================================  ==============  ==============

The views now go to ``views/place`` and ``views/final``, the top reads the
routed ones, and the early check of the top names the placed ones through
the ``tile_views`` variable of ``signoff/xrf_top.toml``.

Clock tree
==========

The tree builder was tried on the placement of R08 with the routed views
before the top was rebuilt. It drives the tile clock pins early by the
insertion delay in the views (518 to 593 ps against register groups at 752
to 891 ps, mean 770 ps). Hanging the tile pins on the tree after it is
built, as the banks are, failed: no ungated tree net within 60 um of a tile
pin came before the target of 420.6 ps. ``-balance_levels`` is obsolete
in this build (CTS-0132), and delay-buffer derates of 0.75 and 1.0 gave the
same 146 delay buffers and the same arrivals.

The block-root gate's enable path is the worst setup path in every
variant. The builder builds the gated branches, balances them against each
other, and then balances the ungated registers and the tiles against the
whole gated tree with delay buffers (24 in series before the always-on
registers, 575 ps). The gate itself sits at a leaf of the ungated tree.
With all 146 delay buffers taken out again, the gate's clock pin arrives
at 290 ps, the ungated registers below it at 755 ps and the gated groups
at 787 to 990 ps, so the tree below the gate is 465 to 700 ps deep on its
own. The read port groups at the die's ends are the deepest. The enable's
sources are registers at the full insertion delay, so the path keeps about
125 ps for logic and wire. It can't close with the gate at the middle of
the spine and this tree; a shallower tree below the gate (an own trunk on
the upper layers to taps near the groups) or an enable register beside the
gate is needed.

Two changes went into the committed script. Bank clock pins now take the
latest tree net that still comes before their target and are padded with
delay buffers (0 to 17 ps from target; bank 7 had no net early enough and
took the earliest). The inputs of every clock gate enable's cone that hang
on a deep buffer tree move to a branch of their own: 72 gate enables left
the exchange reset's tree, which was ten buffers deep.

=============================  ==============  ==============
Figure                         R08 (CTS view)  R10
=============================  ==============  ==============
Setup WNS after the tree       -210.6 ps       -177.7 ps
Hold WNS after the tree        -86.0 / -59.5   -74.1 / -95.2
Hold TNS after the tree, SS    -27,691 ps      -16,281 ps
Setup WNS at global route      -221.2 ps       -186.5 ps
Hold WNS at global route       -59.0 / -76.0   -107.0 / -81.5
Hold TNS at global route, SS   -14,141 ps      -48,036 ps
Cells at global route          49,531          49,274
Overflow                       0               0
=============================  ==============  ==============

Hold figures are at SS and FF. Hold repair after the tree stopped at 29
buffers (RSZ-0064), and at global route at 305. The misses that it can't
repair are the exchange bus inputs, whose nets run straight from the die
edge to the tile pins and are kept from buffering. The clock pins of tiles
1 to 3 arrive at 557 to 595 ps at SS, so with the tile's mean insertion
delay of 267 ps their first-stage registers are clocked about 45 to 80 ps
after the top's registers (764 to 892 ps by group), from whose mean the
bus input delays count. The other large
group is the scan path between the always-on and gated registers of each
tile link (``g_link[*].u_link``), whose clocks are up to 300 ps apart.

Detailed routing
================

The first router iteration took 59 minutes on ten threads and ended with
29,377 markers (R08: 28,864 after 94 minutes on five). The run was stopped
early in the second iteration, once the trunk of run R11 had reached
global route with far better timing, and the top was routed from that
instead.
