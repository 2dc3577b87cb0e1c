.. ===========================================================================
.. r03_top_place_first.rst -- first placement of the block top
.. ===========================================================================

===============================
R03 First top placement
===============================

The top was synthesized with the tile as a black box, floorplanned and placed
from the RTL of commit 6dc6fc4 (32 entries in the tile views of that time)
and the top's floorplan scripts as they stood before commit 27b5a22, which
still differed from the committed ones. The run decided an RTL change and two
pin moves. Its figures cannot be rebuilt from a commit, and the placement that
replaces it is R04.

What the reports said
=====================

The run reached a placed database with 43,086 cells besides taps (6,019 of
them buffers) and 8,032 flops. Setup at SS missed by 126 ps.

.. code-block:: text

   setup WNS                -126.4 ps
   setup TNS               -1846.5 ps

      slack  lvl     cell     wire  path
     -126.4   10    439.2    116.5  xs_sync -> u_config.tile_valid[4]/D
     -125.7   10    423.5    134.0  xs_sync -> u_config.tile_valid[7]/D
     -120.3   10    438.5    111.1  xs_sync -> u_config.tile_valid[3]/D

Diagnosis and fix
=================

Every failing path started at ``xs_sync``. The configuration sequencer read
the raw sync input in its program-write decision, so that a sync in the
decision's own cycle would block the write. With the specification's 500 ps
input budget, ten levels of decode and 120 ps of wire from the right die edge
did not fit. Commit 9b38f6e makes the decision read only the registered
phase-active bit. A write decided in the cycle of a sync then reaches the tile
before the reload and joins the new program; the interface states that
outcome, and the bench passed unchanged.

The pin plan moved ``xs_sync`` to the left edge, next to the configuration
logic, and ``exch_rst_n`` to the top edge beside ``exch_clk``, since the read
ports' ready and valid follow its synchronizer and from the right edge
``rd0_rsp_valid`` missed by 22 ps in a later run.

The first global route of this floorplan had an overflow of 102,529 gcells,
nearly all from bus nets that port buffering had detoured over the tiles.
The ``xb`` nets are now left unbuffered, straight from the pin to the tile pin
below it.
