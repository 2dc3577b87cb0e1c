.. ===========================================================================
.. r01_tile_sizing.rst -- tile size against the number of match entries
.. ===========================================================================

==================================
R01 Tile size and ``ENTRIES``
==================================

The tile was synthesized at five values of ``ENTRIES`` with the project's
flow at commit 3e06275, the package constant being the only change. Three of
the values were taken on through placement. Synthesis maps at SS with LVT and
RVT cells, and the placed count leaves out taps.

=========  ================  =============  ==============  ================
ENTRIES    Synthesis cells   Flops          Placed cells    Worst setup (ps)
=========  ================  =============  ==============  ================
24         18,324            3,699          not placed      not placed
30         21,580            4,340          21,308          +140.1
31         22,323            4,444          22,034          +139.9
32         22,644            4,548          22,442          +136.2
40         27,435            5,397          not placed      not placed
=========  ================  =============  ==============  ================

An entry costs about 700 placed cells, of which 104 are flops (48 program
bits and 56 bits of running state). ``ENTRIES`` = 31 comes nearest the
22,000 placed cells of the specification's estimate, 34 cells over it,
against 442 over at 32. It was set to 31 in commit 6dc6fc4, and the
interface, the model, the cases and the bench followed. Neither function nor
padding was added or removed to reach a size.

The placed counts are taken before the clock tree and hold repair, which the
specification's 22,000 also covers (4,500 cells in the plan's estimate). The
routed count is reported when the tile is routed.

The slack does not move with the entry count, because the worst path is
stage M's compare and select inside one group of eight entries and then the
merge of four groups, which grows with the log of the entry count.
