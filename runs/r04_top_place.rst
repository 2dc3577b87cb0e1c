.. ===========================================================================
.. r04_top_place.rst -- tile clock tree and top placement
.. ===========================================================================

=======================================
R04 Tile clock tree and top placement
=======================================

The tile was taken through its clock tree with the flow of commit 27b5a22,
and its views were written from that database, one corner a session. The top
was then synthesized with the tile as a black box and placed with the flow of
commit 5beca2d, which differs from 27b5a22 only in the top's floorplan and the
flow's constraint check (below). Four threads were used throughout. Report
excerpts are in ``excerpts/xrf_tile_cts.txt``, ``excerpts/xrf_top_place.txt``
and ``excerpts/xrf_top_floorplan_check.txt``.

Tile after the clock tree
=========================

The tree runs from the root gate at the clock pin through the stage and
entry-group gates, with BUFx4 to BUFx12 LVT buffers and clock wires estimated
on M5. Setup was repaired at SS and hold at SS and FF in one session with
both corners.

=============================  =========================================
Figure                         Value
=============================  =========================================
Insertion delay                278.1 ps at SS, 156.4 ps at FF
Skew at SS                     93.3 ps rise, 116.7 ps fall
Setup at SS                    WNS 0, worst slack +58.4 ps
Hold                           worst +20.8 ps at SS, +8.9 ps at FF
Cells (no taps)                24,784, of which 3,800 buffers
SLVT share                     0.0% (4 cells)
=============================  =========================================

The worst setup paths run from ``exch_rst_n`` (300 ps input budget) to the
enables of the entry groups' state gates. The count grows by 2,750 cells from
placement, 4,500 being the plan's allowance for the tree and repair. The
skew is larger than a tree of the stage gates alone would need; the tree is
not yet balanced across the gated branches.

Top placement
=============

The first two attempts stopped in the flow's own checks, which is how they
were meant to act:

- With the 31-entry tile, the upper tiles' grid halo came within 0.02 um of
  the spine's top VSS rail, whose vias were then dropped, and the supply
  check stopped the floorplan (``PSM-0069 Check connectivity failed on
  VSS``). The upper tiles now keep 1 um from the spine (commit 74bc1fd).
- ``check_setup`` listed the tiles' scan inputs and the first flops' scan
  inputs as unconstrained endpoints, because the scan ports carry a false
  path in functional mode. Each level now names such endpoints, and only
  those lines are passed (commits 74bc1fd and 5beca2d).

The third attempt placed the top. The main figures are given in the
following table.

=============================  =========================================
Figure                         Value
=============================  =========================================
Die                            471.74 x 252.72 um
Channels between tiles         6.048 um (the specification allows 12)
Crossbar channels              25.92 um, 700 wires at 59% of the tracks
Logic columns                  23.76 um, 552 wires at 49% of the tracks
Setup at SS                    WNS 0, TNS 0, worst slack +45.2 ps
Hold at SS, ideal clocks       worst +19.7 ps
Cells (no taps)                42,090, of which 8,032 flops, 5,053 buffers
SLVT share                     0.0%
Max slew                       14 pins over the 320 ps limit, worst 348 ps
Scan chains                    seven exch_clk chains of 1,131 to 1,132
                               flops and one fab_clk chain of 107
=============================  =========================================

The three worst setup paths run from the exchange reset synchronizer's last
asynchronous flop to ``rd<r>_rsp_valid`` and ``rd<r>_req_ready``, which fall
at once with the reset pin and have 450 ps of output budget. The crossbar's
worst path has more slack than these.

.. code-block:: text

      slack  lvl     cell     wire  path
       45.2    6    331.8     75.1  u_exch_reset_sync.release_q[1]/QN -> rd1_rsp_valid
       51.3    5    297.3    103.4  u_exch_reset_sync.release_q[1]/QN -> rd0_rsp_valid
       61.3    6    329.7     61.1  u_exch_reset_sync.release_q[1]/QN -> rd1_req_ready

Crossbar channels after global route
====================================

``make -C flow LEVEL=xrf_top congestion`` routed the placed top globally with
the platform's 25% layer reduction and compared the wires with the usable
tracks of each channel and logic column (excerpt in
``excerpts/xrf_top_congestion.txt``, map in ``images/xrf_top_congestion.png``).

.. code-block:: text

   Total          9047406       1426764           15.77%             4 /  5 / 25
   upper     26.2 um high,   1191 usable tracks, share mean  41%, worst  78%
   lower     25.9 um high,   1180 usable tracks, share mean  17%, worst  34%
   column1   23.8 um wide,   1125 usable tracks, worst share  59%

The overflow is 25 gcells: 12 in the upper channel and 13 in the bank row,
none in the lower channel or over the tiles. The upper channel averages 41%
of its tracks, but peaks at 78% at about x = 200 um, above the plan's 70%.
The placer pulls the landing buffers and bank write registers of tiles 0 to
3 toward the middle of the channel rather than under their own tiles, so
their lanes converge there. Fencing each tile's landing buffer under its
tile, or a channel a few micrometres taller, is the fix to try at the next
top placement. The map's bins of 4 um hide single overflowing gcells.

Top cell count
==============

The top holds 42,090 placed cells against the specification's estimate of
17,000 and the plan's 20,500. The flops alone number 8,032: the landing
buffers (2,408), the channel selects (2,208), the bank write registers
(1,112), the read ports' queues and response slots (about 1,600) and the
rest. The channel select stage of the plan is a full 138-bit register per
bank and channel, and each register needs its select logic, so the
estimate's 10,000 cells for landing and crossbar was low by about a factor
of two. The locked limit of 34,000 planned cells allows 51,000 at synthesis
(40,354 here), so the size check of sign-off is not at risk, but the figure
is reported against the specification's 17,000 as a miss of the estimate.

Not run
=======

No clock tree at the top, no routing, no extraction and no fast corner at
the top. The 14 slew violations are left to the clock-tree stage's repair.
The picture ``images/xrf_top_place.png`` shows the M7 to M9 mesh over the
whole die, which hides most of the cells.
