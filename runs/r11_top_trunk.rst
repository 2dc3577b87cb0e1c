.. ===========================================================================
.. r11_top_trunk.rst -- own trunk and branch balance below the root gate
.. ===========================================================================

=============================================================
R11 Top clock tree with a trunk below the block-root gate
=============================================================

Run R10 showed that the tree builder's tree below the block-root gate is
465 to 700 ps deep, which leaves the gate's enable path no time, and that
its balance of the ungated registers and tiles against the gated tree
leaves 300 ps between neighbouring registers. This run replaces the upper
part of the tree under the gate with a trunk of its own and balances the
branches by script. It was run on the placement of R10 (the same
``place.odb``) on four threads, through the clock tree and global route,
with the script and settings committed with this record. Its global route
is the one that the top's first detailed route starts from.

Structure
=========

The gate sits at the top of the spine under the clock pin. Below it, a
BUFx16f drives one BUFx16f in each eighth of the spine, and each of those a
BUFx12f tap in the upper and one in the lower channel. The gate's 365 sinks
(71 clock gates and 294 flops) move to their nearest tap. The builder then
builds every other clock net, the trees below the taps included, and its
20 delay buffers are taken out again.

Every flop belongs to the branch that starts at the first clock gate,
register tree root or tap above it. The 89 branches are padded at their
entries with BUFx4 delay buffers to the latest branch's mean arrival at the
first pass (807.5 ps at SS), and each tile clock pin to 297.1 ps before it:
the mean of the tile view's earliest and latest clock paths (267.1 ps) and
a margin of 30 ps, so that the tiles' bus registers come before the top's
and the bus inputs, which take no hold buffers, keep their hold. Three
passes added 287, 137 and 28 delay buffers.

Results
=======

The table compares the flow's figures after the tree and timing repair
with those of the builder's tree on the same placement (R10).

===============================  ==============  ==============
Figure                           R10 builder     R11 trunk
===============================  ==============  ==============
Setup WNS, SS                    -177.7 ps       -74.8 ps
Setup TNS, SS                    -11,408.6 ps    -1,278.3 ps
Hold WNS, SS and FF              -74.1 / -95.2   -6.1 / +3.7
Hold TNS, SS                     -16,281.2 ps    -98.2 ps
Hold buffers inserted            29              2,963
Group means, SS                  764 to 892 ps   791 to 804 ps
Tile clock pins, SS              518 to 595 ps   501 to 519 ps
Root gate clock pin, SS          314 ps          258 ps
Insertion delay, SS and FF       718 / 445 ps    748 / 477 ps
Cells                            48,961          49,892
===============================  ==============  ==============

The bank clock pins came 2 to 15 ps ahead of their targets without delay
buffers. The worst setup paths are still the gate enables: the read port's
count to the block-root gate (-74.8 ps) and the phase run flag to two tile
link gates (-69.7 and -33.5 ps). The tree below the gate is now about
545 ps deep, and the enable path has about 265 ps for logic and wire.

The first try of the padding recomputed the target at each pass. Each
BUFx4 gives about 34 ps once placed, not the 23 ps of the estimate, so the
target rose with each pass (807 to 904 ps). The target is now fixed at the
first pass, and ``CLOCK_DELAY_PS`` is 34.

Global route
============

The global route ended with no overflow and 11% of the tracks in use.
Repair added 250 hold buffers.

===============================  ==============  ==============
Figure at global route           R10 builder     R11 trunk
===============================  ==============  ==============
Setup WNS, SS                    -186.5 ps       -79.5 ps
Setup TNS, SS                    -12,541.1 ps    -310.0 ps
Hold WNS, SS and FF              -107.0 / -81.5  +2.7 / -18.9
Hold TNS, SS and FF              -48,036 /       0 / -60.1 ps
                                 -50,311 ps
===============================  ==============  ==============

The worst setup paths are the block-root gate's enable from the exchange
reset hold register (-79.5 ps) and the sync input into the phase unit's
quiet count (-57.0 ps). The remaining enable misses call for an enable
register beside the gate, or a shallower tree below the trunk.
