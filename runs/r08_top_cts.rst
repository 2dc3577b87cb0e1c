.. ===========================================================================
.. r08_top_cts.rst -- first clock tree of the block top
.. ===========================================================================

==============================================
R08 First clock tree and routing of the top
==============================================

The top was placed against the tile's clock-tree views (the tile's routed
views did not exist yet) and given its first clock tree with
``flow/scripts/xrf_top/cts.tcl``. Four threads were used. The figures below
are from the flow's placement parasitics at SS and FF. The tree was built
three times on the same placement: with the builder's defaults, with
``-no_insertion_delay``, and with the delay buffer derate at 0.75 and the
bank clocks hung after the tree, which is the committed script.

Tree builder defaults
=====================

The builder treats the tile clock pins and the 77 clock gates as macro
sinks with the insertion delay below them, builds a register tree beside
them, and balances the two with chains of delay buffers (24 BUFx12 on the
always-on registers, 10 on the ungated registers under the root gate). The
chains overshoot. Mean arrival at SS by register group:

================================  ==========  =====================
Group                             Default     Derate 0.75 (R08)
================================  ==========  =====================
Always-on registers               908.8 ps    847.2 ps
Ungated under the root gate       818.3 ps    --
Bank write registers              780.1 ps    784.0 ps
Landing buffers                   767.7 ps    770.1 ps
Read ports                        760.9 ps    761.8 ps
Tile clock pins                   553 to 612 ps (both)
================================  ==========  =====================

``-no_insertion_delay`` was worse: 576 ps of skew at SS.

Bank clocks
===========

The banks are taken off the tree before it is built. Each then gets a
BUFx4 at its clock pin, fed from the tree net under the root gate whose
arrival comes closest to 60 ps ahead of the bank's write registers. A first
version hung the pins on the tree nets directly. With no target (a pattern
bug) all eight landed on the root gate's own output, whose arrival rose to
1.46 ns, and 841 endpoints failed setup. With the buffers, the pins arrive
10 to 38 ps ahead of their write registers instead of 60, because the
buffer and its wire take 70 to 79 ps and the setting ``BANK_BUFFER_PS``
assumed 25 ps. It stays at 25 ps for this pass, whose layout went on to
routing, and is to be set to 75 ps for the next tree.

Timing after repair
===================

=============================  ===================================
Figure                         Value
=============================  ===================================
Setup at SS                    WNS -210.6 ps, TNS -7,453 ps
Hold at SS                     WNS -86.0 ps, TNS -27,691 ps
Hold at FF                     WNS -59.5 ps, TNS -25,508 ps
Hold buffers                   5,600 (6,514 endpoints before)
Cells                          49,273, 6,841 um2, 0.2% SLVT
Insertion delay                719 ps SS, 446 ps FF
=============================  ===================================

The worst setup path is the block-root gate's enable, from the exchange
reset hold register through the reset buffer tree to ``u_root_gate``. The
gate sees 240 ps of the tree and the always-on register that launches the
path 850 ps, so the path has 1000 - 610 - 150 ps (setup of the gate and
uncertainty) left for about 370 ps of logic and wire. Balancing the
always-on group to the mean gains 77 ps, which is not enough. The enable
must come from a register next to the gate, computed a cycle ahead as for
the tile root gates, or the tree below the gate must lose about 200 ps.

Hold misses are spread over the landing buffers (1,705 endpoints, worst
-76 ps at FF), the bank write registers (484) and the read ports (144).
The tree's upper levels are long wires, whose delay does not scale with
the corner, while the delay chains and the tiles' own trees are cells and
shrink by half at FF. At FF the tile clock pins therefore arrive about
330 ps before the landing registers under the root gate, and the tiles'
outputs reach those registers early. The fix is a tree balanced without
long delay chains (an own trunk to the tile pins and the gated branches,
then ``clock_tree_synthesis -clk_nets`` below it), which is open.

Routing
=======

Global routing ended with no overflow and 11% of the tracks in use, with
setup -221.2 ps (the same root-gate path) and hold -59.0 ps at SS and
-76.0 ps at FF after repair. Hold repair stopped at 241 more buffers
(RSZ-0064): the remaining misses have no setup slack to give at SS.

A second global route with the tile's reserve (M2 0.65, M3 0.45, M4 0.2)
was stopped in its repair, at -395 ps on ``u_tile1/bus_valid`` with a TNS
of -100.9 ns. The bus nets run from the die edge straight to the tile pins
and are kept from buffering, and the reserve had sent them round. The top
keeps the full track capacity.

The first detailed iteration took 94 minutes on five threads and ended with
28,864 markers, most of them on M2, where the standard cells sit:

==============  ======  =====  =====  =====
Marker          M2      M3     M4     others
==============  ======  =====  =====  =====
End-of-line     8,835   1,723  2,176  307
keep-out
Short           4,444   891    1,259  717
Spacing         798     1,243  1,042  216
Recheck         2,262   1,410  443    177
Cut spacing     --      477    284    160
==============  ======  =====  =====  =====

The router counts its iterations from 0, so the setting of 1 let it go on
to a second iteration. That one could not end in the time left, and was
stopped to give the tile's sign-off run the machine.
The top therefore has no routed database, GDS or sign-off run yet. Global
use is low, so the markers come from local crowding on M2: the 5,841 hold
buffers and the landing logic sit in the channels under the tiles, where
the bank and tile pins also need M2 to M4. Fewer hold buffers, through the
tree fix above, are the first remedy, and a placement density limit in the
channels the second.
