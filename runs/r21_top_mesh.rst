.. ===========================================================================
.. r21_top_mesh.rst -- top mesh, port register clocks, flat budget reference
.. ===========================================================================

=====================================================================
R21 and R22 Top mesh, port register clocks and the flat reference
=====================================================================

Run R18 left the top in SIGNOFF OPEN with five checks on pending rows, and
flat timing failing. This record takes three of the causes in turn: the
top's VSS drop, the port skew and the flat run's budget reference. Run R21
rebuilt the top from its floorplan with the new mesh (commit a780023) and
ran the ECO stage with a port register clock pass (commit c173452) in
``make signoff``. Its sign-off run of the top was stopped after the slack
check failed (section 2). Run R22 ran the top's ECO and final stages again
at commit bb10e49, without that pass, and the top's part of ``make
signoff`` on them (section 5). The tile was not changed; it signed off in
R21's ``make signoff`` (SIGNOFF PASS, 28 checks). The inserting ECO stage
was tried a fourth time outside the flow (section 4).

1. Top mesh
===========

R18's sign-off run of the top read:

::

   drop/VDD  pass  1.6744 % (at most 1.9), 11.7 mV at rebuilt_0 (285.336, 132.57)
   drop/VSS  fail  2.1389 % (at most 1.9), 15 mV at clock_leaf_190 (285.12, 132.84)

Both rails peak at the same spot, in the logic column between banks 4 and
5, midway between a VDD and a VSS bump of the array's third row (x = 260.9
and 310.9 um). The drop map (``images/r18_drop_xrf_top.VSS.png``) grows
over the whole spine with the distance from the nearest bump, which points
at the M8 and M9 mesh that carries the block's current to the bumps, more
than at the local grid. Each rail had one 1.6 um strap every 10 um on M8
and on M9. The deck caps M8 and M9 at 2 um (M8.W.5, M9.W.5), so the mesh
now takes its metal as more straps: one 1.4 um strap of each rail every
5 um (1.75 times the metal), with 1.1 um spacing against the deck's 1.0 um
for wide lines. Under every bump column a VDD strap lies 1.25 um left of
the bump centre and a VSS strap 1.25 um right of it, so each 16 um pad
covers three whole straps of its rail, and the feed points lie only on
straps wholly under the pad (225 a rail, against 150 and 144).

The mesh was tried first on R18's final database: the grid was torn up and
built again with the new script, and ``signoff run --only ir`` read it with
the new feed points (10 minutes). The same layers below M8 came out of the
rebuild at 12 threads unchanged: the route stage of R21 left the same five
markers at the same places as R18's.

==================  ===============  ===============
Top, full load      R18              mesh trial
==================  ===============  ===============
VDD drop            1.674%           1.365%
VSS drop            2.139%           1.606%
Summed at 1.25 x    3.052% VSS       2.385% VSS
==================  ===============  ===============

The summed figure adds the tile's 0.302% (R18) before the factor. The
pending rows of the top's drop and of the summed drop were removed with
the change. R22's figures are in section 5.

2. Port register clocks (R21)
=============================

R18's port skew was 67.6 ps at SS, 72.5 ps at TT and 81.6 ps at FF against
50 ps, at the always-on and read-port leaves. Each of them sits behind a
chain of 17 or 18 delay buffers (BUFx4, LVT) that the tree stage put in
front of its leaf buffer to pad it to the common target:

::

   u_exch_reset_sync.release_q[1]   clock_leaf_38 (BUFx8) <- clock_pad_3091 ... clock_pad_2135 (17 x BUFx4_L) <- clkbuf_3_0_0 ...
   g_read[0].u_port.outstanding[1]  clock_leaf_41 (BUFx8) <- clock_pad_2898 ... clock_pad_1762 (18 x BUFx4_L) <- clkbuf_3_1_0 ...

The ECO stage was given a pass that swaps a chain's buffers to RVT, one a
pass, while a port register of the leaf lies more than the target ahead of
the mean and its latest flop stays within it. Swapping a chain buffer
leaves every route in place. Its first version timed the same arrivals
over and over (the timer updates arrivals only when asked for a slack), so
it swapped 198 buffers and took hold to -119.1 ps. With the update, a swap
moved leaf ``clock_pad_2898`` by 7.4 ps at SS and 2.3 ps at FF:

::

   clock pass 1: ... clock_pad_2898 {SS 822.3 FF 507.4}, means SS 888.3 FF 588.2
   clock pass 2: ... clock_pad_2898 {SS 829.7 FF 509.7}
   clock pass 3: ... clock_pad_2898 {SS 837.2 FF 511.9}

The chains are cells stacked at one spot, while the mean is set by the
gated trunk, whose long wires keep their delay at FF. So a chain leaf that
is 66 ps early at SS is 81 ps early at FF, and a swap that closes the FF gap
moves SS three times as far. A leaf moved later also takes hold slack from
the paths into it: a scan hop from ``g_bank[0].u_write`` into the moved
``g_read[0]`` leaf missed hold by 40.6 ps. The pass then undid a swap that
left a path into the leaf under the hold margin. On R18's routed top in the
flow's extraction it took the worst port register from 81.6 to 68.1 ps in
15 passes with 69 swaps, with hold met.

In R21 the pass swapped 69 buffers and stopped at 68.9 ps. The sign-off run
then failed slack in three places that the ECO stage's functional session
does not time:

::

   fail setup/func/SS: -0.038476 ns, u_exch_reset_hold.hold_q$_SDFF_PN0_/QN to g_read[1].u_port.g_fifo[2].u_slot_gate.u_cell/ENA
   fail removal/shift/SS: -0.012765 ns, exch_rst_n to u_exch_reset_sync.release_q[0]$_DFF_PN0_/RESETN
   fail output_hold/shift/FF: -0.000118 ns, u_tile4/scan_out[2] to scan_out[18]

The first is a clock gate's enable, launched from the delayed always-on
leaf and captured at a gate high in the tree. The pass was taken out
(commit bb10e49), and the run was stopped. This is the third attempt at the
port skew, after R17's padding by branch and R18's padding by leaf. What
limits it is the padding itself: cells at one spot cannot follow the
trunk's wires from SS to FF. Spreading each chain along a wire, as the tile
pin chains are spread, or building the always-on and read-port leaves from
taps on the trunk, would have to be done in the tree stage.

3. Flat budget reference
========================

Flat timing read the port budgets from the register nearest the mean clock
arrival over every register that its session sees. Linked flat, that
includes the 8 x 3,000 or so tile registers, which at FF lie about 100 ps
ahead of the top's own (R18, ``u_tile1/u_program.program_bits[917]`` at
488.3 ps against the top's mean of 588.2 ps). The top's sign-off run sees
each tile through its timing view and takes the mean over the top's own
registers. The flat script now replaces each budget reference of the SDC
by the top register nearest the mean of the top's own registers at the
session's corner, so that both runs count from the same point. An SDC
whose budgets name a clock alone fails the check, as
``make flat-timing-damaged`` showed on R22's sign-off data.

On R18's sign-off netlists and parasitics:

==============================  ================  ================
Flat timing, R18                old reference     top's reference
==============================  ================  ================
SS setup                        +8.2 ps           +1.6 ps
SS hold                         -9.0 ps           +15.7 ps
FF hold                         -61.5 ps          +0.8 ps
Into tiles, SS hold             -9.0 ps           +17.4 ps
==============================  ================  ================

The references at SS were ``g_landing[4].u_buffer.slot_data[118]`` (mean
888.3 ps over 7,924 registers) and at FF
``g_bank[3].u_upper_select.word_data[124]`` (588.2 ps), as in the top's
sign-off run.

4. Inserting ECO, fourth trial
==============================

The inserting stage was written again with the smallest edit: slew and
capacitance repaired with no margin and hold with at most 40 delay cells,
every unchanged cell locked, the touched nets' wires destroyed, an
incremental global route, and a detailed route that retries on DRT-1231
with that net's wires destroyed too. On a copy of R18's routed top, on 4
threads, it added 9 cells and resized one, and sent 22 nets back to the
router. The router's first pass over the die still ended with 801
violations (298 M1 and 291 M2 spacing, 116 M2 shorts), after 33 minutes,
and the first repair pass with 133. The run was stopped by its time-out
after 80 minutes, in the second repair pass, with no DRT-1231.

The router's own check, run on R18's unchanged ``route.odb`` in a new
session, finds 874 markers (319 LEF58 end-of-line on M2 and 174 on M3,
mostly in the middle of the upper channel), where the route stage reported
five. So an ECO session starts from hundreds of markers whatever its edit,
and its first pass repairs the die rather than the edit. Why the route
stage and a new session disagree is not known. The stage was not taken
into the flow, and the slew misses stay open.

5. R22 sign-off
===============

R22's ECO stage made 194 setup, 17 hold and 22 slew swaps. The top's
sign-off run (``excerpts/xrf_top_r22_signoff.txt``) passes 25 checks,
among them ir, lvs, sdc and goals, and ends in SIGNOFF FAIL on one slack
item:

::

   fail output_hold/shift/FF: -5.7e-05 ns (at least 0), u_tile4/scan_out[2] to scan_out[18]; 1 of 334 endpoints miss

R18 met the same path by 0.5 ps. The run was not recorded with
``signoff run --record``, so ``signoff.csv`` still holds R18's figures.

=============================  ====================  ====================
Top, sign-off                  R18                   R22
=============================  ====================  ====================
Setup, SS                      +3.3 ps               +3.1 ps
Hold, SS / TT                  +17.7 / +22.2         +21.0 / +22.4
Hold, FF, worst mode           +0.5                  -0.06 (shift)
VDD / VSS drop                 1.674% / 2.139%       1.380% / 1.628%
Summed at 1.25 x, VDD / VSS    2.517% / 3.052%       2.149% / 2.413%
Port skew, SS / TT / FF        67.6 / 72.5 / 81.6    68.4 / 73.5 / 82.5
Slew pins over, SS             58                    27
Router / DRC markers           5 / 4                 5 / 4
Cells, area                    62,584, 8,198 um2     62,584, 8,198 um2
=============================  ====================  ====================

R18's 58 slew pins were counted before its ECO stage had the slew swaps
(commit e0b276b). Flat timing (``excerpts/xrf_top_r22_flat_timing.txt``)
passes every item at SS and FF in both modes but one: hold of the same
scan output at FF in shift mode, -7.9 ps, where the tile's netlist reads
7.8 ps worse than its view. The targets script passes, with the summed
drop above and the power ratios of R18 (3.2% idle, 33.4% partial). The
reset and scan simulations pass. The drop maps are
``images/r22_drop_xrf_top.VDD.png`` and ``.VSS.png``.

Not run: ``make signoff`` from a clean checkout at bb10e49, the tile's
sign-off at bb10e49 (the tile's inputs are those of R21), ``make
handoff`` on R22, and ``signoff run --record``.
