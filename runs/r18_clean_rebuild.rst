.. ===========================================================================
.. r18_clean_rebuild.rst -- strap clearance, leaf balance, lower tile grid
.. ===========================================================================

=====================================================================
R18 Strap clearance, leaf balance and the lower tiles' grid
=====================================================================

Run R17 left the top in SIGNOFF OPEN with seven checks on pending rows.
Run R18 takes three of its causes to the flow and rebuilds both levels
with one ``make signoff`` from an empty build folder, at commit 35edfda.
Run R19 then tried an ECO stage that inserts cells on R18's routed top
(section 4).

1. Bus pins on the M5 strap columns
===================================

R17's 93 router markers, its LVS short and its 14 DRC markers lay on M5 at
the die edge, where bus pins fell on the columns of the spine grid's M5
strap pairs (offset 3.0 um, pitch 5.4 um). The pin placement now takes the
strap columns from the grid's own settings (``M5_STRAPS``) and moves a bus
pin that would fall within 0.1 um of a strap to the nearer clear side; its
port buffer follows it, so the buffer stays under its port and not under
the tile pin. The keep-out includes half an M5 pitch, since ``place_pin``
snaps a pin to its track after the query.

The grid stage checks the result by query once the grid is built, and
stops at FLW-0209 if a bus pin is within the clearance of an M5 strap. The
check was seen to fail on a bad input: the first floorplan with it, before
the snap allowance was added, stopped at FLW-0209 with 64 bus pins within
the clearance. One of them was ``xb0_data[109]``, at x = 95.136 to 95.160
um against a VSS strap at 94.932 to 95.052 um. The message now names the
first pin and its strap.

In this run the floorplan moved 126 bus pins (FLW-0223) and passed the
check.

2. Clock balance by leaf and the tile pin chains
================================================

R17's port skew of 87 ps was at an always-on register. The balance pass
padded each branch (from a clock gate, tree root or tap) to the latest
branch's mean, but within a branch the leaf nets that the tree stage had
split put their registers one buffer later than the rest, and the
always-on branch (after 21 pads) spread over 149 ps. 31 of the 319 port
registers were over the limit. The pass now pads each leaf, from the clock
gate or buffer that drives its registers, to the same target.

R17's tile clock pins spread over 118.8 ps after routing, against 23 ps
estimated after the tree. The pads of each tile pin were stacked at the
pin, so one long wire ran from the leaf buffer to the first pad. For tile
1 it was 118 um, from ``clkbuf_leaf_1`` (BUFx8 at x = 295 um) to x = 176.7
um, and routing drew it over M2 to M7 with detours: that pad took 149 ps,
where tile 2's, beside its leaf buffer, took 56 ps. The pads of each chain
are now spread at even steps along the line from the chain's driver to the
tile pin.

3. Grid of the mirrored tiles
=============================

R17's worst VSS drop, 2.105% at ``wire13675`` (284.0, 60.5 um), lay on the
spine's lowest row at the left end beside bank 4. ``pdngen`` reads a macro
grid's halo as left, bottom, right and top in the die's frame and stretches
each tile pin by it along the pin's layer. The lower tiles are mirrored,
so the 1.0 um that was meant for their outer edge lay at their inner edge,
and their stretched M5 pins cut 52 VSS straps off the spine's lowest rail
and its M6 strap. The lower tiles now take a grid of their own
(``-orient MX``) with 0.5 um at the inner edge.

The grid alone was rebuilt on R17's final database and analysed with the
sign-off run's feed points and instance power, before the change was
committed:

=====  ===============  ===============
Rail   R17 grid         lower tile grid
=====  ===============  ===============
VDD    1.756%           1.756%
VSS    2.105%           1.771%
=====  ===============  ===============

The new worst VSS point was at (284.85, 125.82 um), at the left edge of the
bank row. Both figures rest on the banks' abstract model (estimate).

4. ECO stage with cell insertion (R19)
=====================================

The ECO stage of R18 only swaps threshold flavours, and the slew misses
of section 6 need new cells on the routed database. The stage was
extended with the recipe of an incremental ECO: after the swaps,
``global_route -start_incremental``, ``repair_design`` and
``repair_timing`` for setup and hold, every unchanged cell locked around
``detailed_placement``, the wires of every net whose pins changed or moved
destroyed, ``global_route -end_incremental``, and ``detailed_route`` with
one retry on DRT-1231, then antennas and extraction. Two earlier trials of
the same recipe had been stopped in the router's first passes (on R16's
database in its second pass, record R17; on R17's at 80% of the first
pass). Run R19 ran it as the flow's ECO stage (commit 88b95bf) on R18's
routed top, on 12 threads, to its end.

Its edits took a few minutes: ``repair_design`` found 192 slew and 13
capacitance violations with its 20% margins, resized 50 cells and
inserted 147 buffers on 155 nets, and the hold repair added 25 hold
buffers, so 172 cells were added and 438 nets went back to the router.
The router then worked through the whole die:

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 7517.        (14 min 25 s)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 822.         (14 min 39 s)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_bank\[2\].u_write.bank_wdata\[29\]$_DFF_P_/D does not have access point
   [WARNING FLW-0175] 1 nets without pin access routed again: _06556_
   ...
   [INFO DRT-0199]   Number of violations = 8339.        (retry, 14 min 50 s)
   [INFO DRT-0199]   Number of violations = 1644.        (13 min 32 s)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_bank\[7\].u_upper_select.word_data\[57\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0176] detailed routing stopped twice on pin access

Both stops came at the start of the third pass, on a flop pin of a net
that the ECO had not touched, and the retry, with the first net's wires
destroyed, routed the whole die again before it stopped on another. The
stage took 68 minutes and 25.5 GB. Why the router finds no access point
there in the ECO session, when the same pins routed in the route stage,
is not known. This is the third attempt at an inserting ECO stage that
did not finish. The stage is back to R18's script (commit e210409), and
the build's ECO and final stages are R18's.

5. The run
==========

``make signoff`` in a clean clone of commit 35edfda, with an empty build
folder, built both levels on this machine's 15 cores (the tile on 14
threads, the top on 12). The tile's stages and its sign-off run repeat
run R16's exactly: SIGNOFF PASS with 28 checks, setup +30.8 ps at SS and
hold +8.7 ps at FF, 24,836 cells. The top's stage times, from each
stage's own timer:

=========  ========  ==============================================
Stage      Time (s)  Result
=========  ========  ==============================================
floorplan  103       126 bus pins moved off the strap columns
place      291
cts        464       setup +16.4 ps, hold -8.7 ps SS, -41.1 ps FF
grt        2,657     setup -33.9 ps, hold +30.7 ps SS, -4.7 ps FF
route      2,419     5 markers after the fifth iteration
eco        55        195 cells faster, 17 slower
final      286       62,584 cells, 8,198.1 um2
=========  ========  ==============================================

The tree stage split 159 leaf nets with 230 leaf buffers and padded 993
leaves to 951.9 ps with 3,110 delay buffers in three passes (481 in R17,
which padded whole branches). The clock slew at TT after the tree was at
most 42.0 ps.

6. Results
==========

The top's sign-off run ends in SIGNOFF FAIL with 22 checks passed. slack
and lvs fail only because nothing fails under their pending rows any
more, and record fails on the changed figures. routing, drc, clocks, ir
and electrical are open. With R18's pending rows, ``signoff run -j 12
signoff/xrf_top.toml --record`` on the same build at commit 6c9ea62 ends
in SIGNOFF OPEN with 24 checks passed and the same five open, and wrote
``runs/signoff.csv``. The following table compares it with R17.

==========================  ======================  ==============================
Item                        R17                     R18
==========================  ======================  ==============================
Setup at SS                 -3.3 ps                 +3.3 ps
Hold SS / TT / FF           -73.5 / -54.7 / -40.7   +17.7 / +22.2 / +0.5 ps
Tile clock pins at SS       118.8 ps apart          24.4 ps apart
Port skew SS / TT / FF      87.2 / 90.3 / 97.9 ps   67.6 / 72.5 / 81.6 ps
Slew pins over at SS        38 (391.8 ps)           58 (572.9 ps), 1 cap pin
Router markers              93                      5
LVS                         1 short                 pass
DRC markers                 14 (M5 at the edge)     4 (M4.S.1)
VDD / VSS drop, full load   1.756% / 2.105%         1.674% / 2.139%
Cells, area                 60,080, 7,944 um2       62,584, 8,198 um2
Power (sign-off, full)      129.64 mW               133.05 mW
==========================  ======================  ==============================

Timing. The spread chains hold the tile clock pins within 24.4 ps at SS
after routing (567.8 to 592.2 ps, ``make clock-groups``), so the bus
inputs meet hold and setup at every corner, and the top's sign-off run
passes setup and hold in both modes. The thinnest figures are hold at FF
(+0.5 ps in shift mode) and setup at SS (+3.3 ps, at the port buffer of
``xb0_check[6]``).

Markers. The strap clearance removed every marker on M5 in the strips and
the LVS short. Five router markers remain: a short and an M3 spacing
marker where ``g_bank[4].u_upper_select.request[1]`` meets bank 4's
obstruction at its pin edge (283.2, 170.3 um), two M4 spacing markers to
VSS at y = 195.5 um, where the sign-off deck finds its four M4.S.1
markers, and one M3 spacing marker to VDD at (67.85, 107.73 um).

Port skew. Every group of registers spreads over 85 to 148 ps at SS after
routing, against the one target of 951.9 ps that the tree stage padded
each leaf to with placement parasitics. 147 of the 319 port registers are
over, the earliest ``u_exch_reset_sync.release_q[1]`` at 820.7 ps against
the mean of 888.3 ps. Padding by leaf took the always-on spread from 149
to 100 ps, but the routed wire of the 3,110 delay buffers moves each leaf
by its own amount, which the tree stage does not see.

Slew. 58 pins are over at SS. The worst, ``place12123/A`` at 572.9 ps, is
fed by the BUFx3 ``place12124``, which drives 58.4 fF of configuration
write data to a tile pin, and ``_53257_/Y`` drives 29.7 fF against its
23.04 fF limit. These are drivers left too small for their routed nets,
which the route stage does not repair, since a repair there would take
the nets back to the router.

IR drop. The change to the lower tiles' grid moved the worst VSS point
from the spine's lowest row to the logic column between banks 4 and 5,
at ``clock_leaf_190`` (285.12, 132.84 um), where VDD peaks too
(``rebuilt_0``, 1.674%). The drop there, 2.139%, is higher than the 1.771%
that the grid trial read on R17's power, since the top's cells draw 39.1
mW at full load against R17's 35.6 mW, 3.5 mW more in the delay buffers
of the clock tree. The top's drop maps at full load are
``images/r18_drop_xrf_top.*.png`` (``make power-maps``); the tile's are
unchanged from R17 (``images/r17_drop_xrf_tile.*.png``).

Flat timing fails. At SS setup passes (+8.2 ps) and hold misses by 9.0 ps
into ``u_tile2``'s bus capture registers (TNS -508.2 ps); at FF hold misses
by 61.5 ps at ``g_read[1].u_port.fifo_count[1]`` from ``rd1_rsp_ready``
and by 15.0 ps into ``u_tile2``. At FF flat timing counts the port budgets
from ``u_tile1/u_program.program_bits[917]`` at 488.3 ps, about 100 ps
ahead of the top's own registers, whose mean the sign-off run takes.
Both readings come from the same budgets in the SDC, which place each
port's external delay at the register nearest the mean arrival of the
registers that the session sees, so the two runs disagree by the
difference of their references, as in R17 (43.5 ps at FF then).

Power. ``make power-workloads`` measured every part of the block at TT on
R18's netlists and sign-off parasitics, and ``make targets`` composed the
block from the top's sign-off runs, tile 0 at the tile's own run and every
other tile copy at its measured power. The top's partial-load run had not
started, since the recipe stopped when the idle run failed on its pending
row (commit d9fef16 lets both run); it was started by hand with the
recipe's options, and the targets were run after it.

=============  ==========  ==========  ===========  ========================
Workload       Block (mW)  Of full     Top (mW)     Top drop VDD / VSS
=============  ==========  ==========  ===========  ========================
Full load      76.81       100%        39.00        1.674% / 2.139%
Partial load   25.68       33.4%       15.01        1.196% / 1.568%
Idle           2.46        3.2%        2.24         0.788% / 0.956%
=============  ==========  ==========  ===========  ========================

The top's drops at idle and partial load count every tile at the tile's
full-load power, so they are upper bounds. The tile's own runs give
0.339% / 0.302% at full load, 0.002% / 0.002% at idle and 0.339% /
0.302% at partial load, as in R16. Summed at
1.25 times full load, VDD is 2.517% and VSS 3.052% against the 3% target
(estimate, SRAM abstract model). The banks add 22.55 mW at full and
partial load and 1.03 mW at idle, at their Liberty power alone
(estimate). SLVT cells are 0.5% of the top and 0.1% of the block, and the
channels 6.048 um.

Hand-off. ``make -j3 handoff HANDOFF_RUN=R18`` built the 32 views and the
manifest from R18's final databases in 212 s (commit 6c9ea62, whose flow
is R18's).

7. Slew by threshold swap (R20)
===============================

Most of the slew misses are drivers a little too weak for their routed
nets. A faster threshold flavour of the driver keeps the cell's outline
and pins, so it needs no new route. The ECO stage now takes, after its
setup and hold swaps, the driver of every pin over the slew limit and
swaps it one step faster where hold keeps its 20 ps margin (commit
e0b276b). A trial of the stage and the final stage on R18's routed
database, outside the build folder, gave in the flow's own extraction:

::

   [INFO FLW-0155] slew pass 1: 58 pins over the limit, 22 drivers to swap
   [INFO FLW-0155] slew pass 2: 29 pins over the limit, 0 drivers to swap
   [INFO FLW-0153] 195 cells swapped faster for setup, 17 slower for hold,
     22 faster for slew

Setup (+2.1 ps) and hold (+19.7 ps SS, +2.0 ps FF) stayed as they were in
the flow's timing, and SLVT cells went from 290 to 310. The 29 pins left
are driven by cells that are SLVT already, by registers, or by nets too
long for any flavour, such as ``place12123/A`` (551.6 ps, from 572.9 ps),
and need new cells.

8. Not run or not checked
=========================

- The top's partial-load power run of ``make signoff`` did not start (see
  section 6); it was run by hand with the recipe's options.
- The inserting ECO stage of R19 did not finish, so 29 slew misses and the
  capacitance miss have no repair on the routed database yet.
- Which registers the block's port budgets count from, the top's own (as
  the sign-off run) or every register with the tiles' (as flat timing), is
  not settled, and flat timing fails on that difference at FF.
- The release and a hand-off from a signed-off run: the top is not signed
  off.
