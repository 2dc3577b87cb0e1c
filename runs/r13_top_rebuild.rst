.. ===========================================================================
.. r13_top_rebuild.rst -- both levels rebuilt, top tree and routing settings
.. ===========================================================================

==================================================================
R13 Both levels rebuilt; top clock leaves, gate trees and routing
==================================================================

The build folder of runs R07 to R12 was lost with its machine, so both
levels were built again from an empty folder. The tile went to GDS and
sign-off, and the top to global route twice, with the changes that run R12
called for. Detailed routing of the top was not started: at about three
hours it would not have ended within the session.

Tile rebuilt
============

``make -C flow LEVEL=xrf_tile NUM_THREADS=10 final views image`` from an
empty build folder, with the tile's inputs of commit e36048e (those of
R07 but for the views' slew limit below), took 2 hours 5 minutes: synthesis to global
route 9 minutes, detailed routing 1 hour 52 minutes. Every figure repeated
R07's: 24,836 cells and 3,704.1 um2; setup +32.3 ps and hold +14.9 ps
(SS) and +8.6 ps (FF) at global route; router markers 8,000, 1,179, 1,104,
46, 11, 11 and 0; no marker for the ECO stage; setup +29.3 ps and hold
+15.8 ps and +8.6 ps after extraction.

``signoff run signoff/xrf_tile.toml -j 4`` on it ended in SIGNOFF PASS
(27 passed; frozen, macros, antenna, rebuilt, levels, goals and faults not
applicable) in 32 minutes, and its record check found all 23 figures equal
to those that R09 recorded in ``signoff.csv``.

The views now carry a default slew limit of 320 ps, the cells' own, after
the flat timing of R12 found one buffer driving a configuration input of
four tiles with a 1.25 ns edge, which the top's repair never saw since the
view had no limit on the pin.

Top: what changed
=================

- Floorplan: the tap cells' halo above and below the banks went from 0.5
  to 1.08 um, so that the rows just above the banks, where R12's worst drop
  lay, end where the grid's M5 straps do. The block-root gate is fixed for
  placement at the top of the spine under the clock pin, where the tree
  stage puts it, so that its enable logic is placed next to it; the tree
  stage frees it.
- Placement: fixing each bank's select registers at its bank column as
  well was tried in the session before, whose machine was lost before its
  results were committed. It raised the overflow of the placement's
  congestion check from 27 to 879 gcells and the wire length by 19%, and
  was taken out. Only its figures, as noted then, remain.
- Tree: leaf nets of the tree that reach more than 50 um from their driver
  get a buffer at each group of their registers (``CLOCK_LEAF_SPAN``), for
  R12's clock-pin slew misses. Hold is repaired in scan shift as well,
  with the shift constraints and the scan ports' exceptions lifted, for
  R12's shift-mode misses at the scan inputs and the reset synchronizer.
- Global route: M2, M3 and M4 keep 65%, 45% and 20% of their tracks for pin
  access (``ROUTE_ADJUSTMENTS``, as in the tile since R07), for R12's 6,102
  markers, which were mostly end-of-line keep-outs on M2 and M4. The
  placement's congestion check now uses the same adjustments.

First tree (R13a)
=================

This tree stage was that of commit 1a56dd0 without its section that builds
slow gate trees again (below), a state that was not committed on its own.

The leaf split took 35 nets over 50 um apart with 60 buffers. The
latest branch, the lower select word gate of bank 7, had a mean arrival
of 1,018 ps, 122 ps after the next, and set the balance target: 1,018 ps
against R11's 807.5 ps. Its registers lie in two places, in the upper
channel next to the gate and in a spine column between two tiles, up to
100 um apart, and the builder's tree below the gate was four levels deep
with 258 ps from the gate to the registers. The padding of every other
branch to that target took 689, 234 and 60 delay buffers in three passes,
9,046 endpoints missed hold before repair (worst -130.7 ps), and repair
added 7,251 hold buffers.

=============================  ===============  ===============
Figure (SS unless named)       after the tree   global route
=============================  ===============  ===============
Setup WNS                      -173.4 ps        -178.6 ps
Setup TNS                      -10,197.5 ps     -1,611.4 ps
Hold WNS, SS and FF            -22.6 / -2.7 ps  -9.0 / +7.1 ps
Shift hold, SS and FF          -8.8 / -17.9 ps  --
Cells (buffers)                --               52,239 (15,202)
Cell area                      --               7,141.2 um2
Overflow, wire length          --               0, 962,881 um
=============================  ===============  ===============

The worst setup path is the block-root gate's enable from the read port 1
outstanding count, at the far end of the spine, with 120 ps of wire. The
enable has the time between the gate's clock pin (366 ps) and the balance
target, less the path: 652 ps here against 550 ps in R11 (258 ps to
807.5 ps). Of the clock pins' slews, at SS with placement parasitics, the
worst was 223 ps on the builder's leaf nets, with 19 nets over 60 ps, and
60.1 ps after the split, with one net over 60 ps (the specification's
limit of 60 ps is at TT).

Global routing used 25%, 18% and 23% of M2, M3 and M4 and 9%, 29% and 1%
of M5, M6 and M7, with no overflow.

Second tree (R13b)
==================

The tree stage now builds the tree below the latest branch's clock gate
again when that branch leads the next by more than 25 ps
(``LATE_BRANCH_GAP``): a root buffer at the gate, a buffer at the middle
of each group of its registers within 40 um of one another and a leaf
buffer at each group within 12 um. Feeding the gate from higher up the
tree was tried first on the same database and found no tree net within
60 um early enough. Built again, the branch's 136 registers took the
mean from 1,018.1 ps to 905.6 ps, 9 ps after the next branch, which set
the target (commit 1a56dd0, same placement as R13a).

=============================  ===============  ===============
Figure (SS unless named)       R13a             R13b
=============================  ===============  ===============
Balance target                 1,018.1 ps       905.6 ps
Delay buffers, three passes    689, 234, 60     370, 164, 37
Hold endpoints before repair   9,046            7,802
Hold buffers after the tree    7,251 and 16     6,405 and 12
Setup WNS after the tree       -173.4 ps        -68.0 ps
Setup TNS after the tree       -10,197.5 ps     -427.6 ps
Hold after the tree, SS / FF   -22.6 / -2.7 ps  -12.2 / +1.0 ps
Shift hold after the tree,     -8.8 / -17.9 ps  +6.5 / -11.9 ps
SS / FF
Insertion delay, SS and FF     --               847.0 / 538.4 ps
Setup WNS, global route        -178.6 ps        -88.2 ps
Setup TNS, global route        -1,611.4 ps      -163.6 ps
Hold, global route, SS / FF    -9.0 / +7.1 ps   +1.7 / +1.6 ps
Cells (buffers), global route  52,239 (15,202)  51,672 (14,634)
Cell area, global route        7,141.2 um2      7,086.7 um2
SLVT cells                     47 (0.1%)        86 (0.2%)
Overflow, wire length          0, 962,881 um    0, 955,346 um
=============================  ===============  ===============

At global route the only setup misses left are the block-root gate's
enable from the read port 1 outstanding count (-88.2 ps, 120 ps of it
wire from the far end of the spine) and the read port 1 response ready
input into its fifo count (-37.1 ps). Every hold path is met at both
corners. The group means after the tree lie between 893 and 908 ps, and
the tile clock pins between 596 and 618 ps.

Global routing used 25%, 18% and 23% of M2, M3 and M4 and 9%, 29% and 2%
of M5, M6 and M7, with no overflow. The placement's congestion check,
which routes the placement before the tree with the same layer settings,
also found no overflow (899,616 um of wire; R04 had 25 gcells over with a
flat 25% reduction): its busiest cut is the middle of the upper channel at
71% of the usable tracks. Its figures are in
``excerpts/xrf_top_r13_congestion.txt`` and its map in
``images/xrf_top_congestion_r13.png``; the tree and global route figures
are in ``excerpts/xrf_top_r13_grt.txt``.

Detailed routing
================

Detailed routing was started from this global route with
``ROUTE_END_ITERATION = 2`` on twelve threads (commit 14f3273). It did not
end within the session, so this run has no routed database; the figures
below are from the router's log.

==========  ===========  ========  ======  ======  ======  ======
Iteration   Time         Markers   M2      M3      M4      Other
==========  ===========  ========  ======  ======  ======  ======
0 (R12)     45 min       29,509    16,780  5,569   5,050   2,110
0 (R13b)    38 min       14,410    5,953   2,111   3,060   3,286
1 (R12)     50 min       7,321     3,708   1,386   1,855   372
1 (R13b)    63 min       1,522     612     330     361     219
==========  ===========  ========  ======  ======  ======  ======

The layer adjustments halved the first iteration's markers and cut those on
M2 by two thirds; end-of-line keep-outs on M2 (2,931) and recheck markers
on M2 and M3 (1,911 and 1,213) are the largest groups left. The wire
length after it was 851,019 um. The second iteration (1) took 63 minutes
and left 1,522 markers, a fifth of R12's after the same iteration, and
849,821 um of wire; end-of-line keep-outs on M2 and M4 (345 and 215) are
still the largest group. The third iteration (2) had started when the
session's time for runs ended, so the run was stopped there: it has no
routed database, ECO, final stage or GDS.

