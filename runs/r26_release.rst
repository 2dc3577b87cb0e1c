.. ===========================================================================
.. r26_release.rst -- supply via stack trim, release runs of both levels
.. ===========================================================================

=====================================================================
R26 Supply via stack trim and the release runs
=====================================================================

Run R25 left the top with one router marker, an M3 spacing marker between
``net12504`` and a VSS shape, and sign-off's routing check failed on it. Run
R26 found the VSS shape, cleared the marker in the top's ECO stage, and ran
``make signoff SIGNOFF_RECORD=--release`` from a clean clone of commit
e4ecfab, so that both levels' sign-off runs were release runs. The build
folder was R25's cache: every stage whose inputs had not changed (the
tile's, and the top's up to the route stage) was taken from it, and the
top's ECO and final stages ran again.

1. The marker
=============

The route stage's report reads:

::

   violation type: Metal Spacing
           srcs: net:net12504 net:VSS
           bbox = (208.4370, 187.3630) - (208.4400, 187.3970) on Layer M3

The VSS shapes of R25's final DEF around that point are the strap at
x = 208.392 um on M5, the rail at y = 187.380 um on M1 and M2, and the
via stack between them at their crossing: ``VIA23_1_3_36_36``,
``VIA34_1_2_58_52``, ``VIA45_1_2_58_58`` and an M3 fill between the pads
(``excerpts/xrf_top_r26_supply_trim.txt``). ``VIA23_1_3_36_36``'s M3 pad
reaches 45 nm either side of the strap's centre, to x = 208.437 um, as
does the fill. ``net12504``'s M3 wire lies on the track at x = 208.449 um,
whose left edge is at 208.440 um: 3 nm from the pad, against the 18 nm
spacing rule. This is the cause class of record R23, section 5: the M5
strap's centre (208.392 um) lies between the M3 tracks at 208.377 and
208.413 um, so the stack's pads close two tracks and come within the
spacing rule of a third, which the router used after its five iterations.

2. Change
=========

The top's ECO stage now starts with ``flow/scripts/supply_trim.tcl``. It
reads the route stage's marker report (now an input of the stage's key).
For each spacing marker between one supply net and signal nets, it finds
the supply net's via stack whose pads on the marker's layer touch the
marker, requires that the stack stands on a crossing of a follow-pin rail
and a strap of that net, and takes out the stack's vias on every layer and
its fill. The rail and the strap stay whole, and each keeps its other
crossings. The stage checks its own edit with the router's rule checker
(``drt::check_drc``) on a 6 um window around each crossing: before the
edit, the report's marker must be found there; after it, in a session of
its own on a copy of the edited database (the checker keeps the design it
read first for the rest of a session), the marker must be gone and no new
marker may appear. Any other marker is left for sign-off's routing check.
Other causes of marker stop the stage: an unparsed report line, a stack
that is not on a rail-to-strap crossing, or a marker that the checker does
not find.

``make supply-trim-damaged`` runs the step on the top's routed database
with two bad reports: a spacing marker made up against the first VSS
stack's M3 pad, where the checker finds none, which stops it with
FLW-0315, and a report whose bbox line is misspelt, which stops it with
FLW-0311. Both stopped it, at commit e4ecfab by hand and with the target.
The checks after the edit (FLW-0316, a marker that remains, and FLW-0317,
a new marker) were not provoked by a bad input.

The grid keeps one rail-to-strap connection fewer for each stack taken
out; sign-off's static drop analysis reads the grid as it is left. The
cause itself, straps off the M3 track grid, stays in the grid (section 5).

3. Run
======

``make signoff SIGNOFF_RECORD=--release`` ran from 05:34 on the 15-core
machine of R25, in a clean clone of commit e4ecfab whose build folder was
R25's (the stages' keys are checksums of their inputs, so only the top's
ECO stage, whose key now holds the route report and the new script, and
the stages after it ran again). The top's ECO stage (177 s) made the same
swaps as in R25 (34 tile clock chain cells, 51 for setup, 2 for hold, 2
for slew) after the supply trim, whose report reads:

::

   route markers read: 1, cleared: 1
   cleared: Metal Spacing on M3 at (208.437, 187.363) um, net12504 and VSS;
     VSS stack at (208.392, 187.380) um taken out: VIA45_1_2_58_58,
     M3 DRCFILL, VIA34_1_2_58_52, VIA23_1_3_36_36; window markers 1 before,
     0 after

The final stage took 829 s. Its timing equals R25's: setup +14.1 ps at SS,
hold +10.4 ps at SS and +6.3 ps at FF on the flow's extraction.

The tile's ``signoff run --release`` (``excerpts/xrf_tile_r26_release.txt``)
gave SIGNOFF PASS with 28 checks, the record check comparing 23 figures
with R25's record. The top's ``signoff run --release``
(``excerpts/xrf_top_r26_release.txt``), which started at 06:38 once the
tile's runs had ended and took 78 minutes, gave:

::

   PASS  routing      6 of 6 items passed, 4694 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS xrf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The routing check reads 0 violations, 0 shorts and 0 opens of 67,292
signal nets. Every figure of the record check equals R25's record
(``signoff.csv``, written by R25's ``--record`` run), which this run
compared and did not rewrite. The following table compares R25 and R26 at
sign-off.

=============================  =======================  =======================
Top, sign-off                  R25                      R26
=============================  =======================  =======================
Verdict                        FAIL (routing; a stale   PASS with ``--release``
                               pending row)             (30 checks)
Setup, SS                      +14.1 ps                 +14.1 ps
Hold, SS / TT / FF             +10.4 / +12.6 / +6.8     +10.4 / +12.6 / +6.8
Port skew, SS / TT / FF        35.1 / 34.9 / 44.1       35.1 / 34.9 / 44.1
Clock slew, TT                 29.8 ps                  29.8 ps
Worst slew SS, cap FF          314.5 ps, 19.66 fF       314.5 ps, 19.66 fF
VDD / VSS drop                 1.390% / 1.670%          1.390% / 1.6696%
Router / DRC markers           1 / 0                    0 / 0
Cells, area                    63,544, 8,487 um2        63,544, 8,487 um2
=============================  =======================  =======================

The stack taken out lies about 95 um from the VSS drop's worst point
(285.336, 132.3 um). R26's VSS drop, 1.6696%, agrees with R25's 1.670% to
the digits that R25's record gives.

The scan shift simulations of the tile's 4 and the top's 40 chains, the
four-state reset simulation (66 passed) and the reset structure check
passed on R26's final netlists. Flat timing (``excerpts/xrf_top_r26_flat_timing.txt``)
passes every item, with R25's figures: setup +14.1 ps at SS, hold +10.8 ps
at SS and +2.1 ps at FF, in both modes.

``make power-workloads`` and ``make targets``
(``excerpts/xrf_top_r26_targets.txt``) pass with R25's figures: block
standard-cell power at TT of 79.83 mW at full load, 2.50 mW idle (3.1%)
and 26.39 mW at partial load (33.1%), each tile copy measured from its own
activity, the banks 22.55 mW by their Liberty alone; summed drop at 1.25
times full load 2.162% on VDD and 2.465% on VSS (both estimates, on the
SRAM's abstract model); SLVT 0.1% of the block; channels 6.048 um.

``make signoff`` ended with exit status 0 after 3 hours 7 minutes of wall
clock (05:34 to 08:42), of which the top's sign-off run waited about 40
minutes for the tile's sign-off and power runs, which ``make signoff``
finishes before the top's run starts.

4. Other runs on R26's databases
================================

``make handoff`` rebuilt the 32 views from R26's final databases in
16 minutes at 3 threads, beside the tile's sign-off run; its manifest was
written again with ``--run 'R26 (commit e4ecfab)'`` by the manifest
script, as the make rule runs it. ``make clock-groups`` gave the table of
the specification's section 3.3 (R26), and ``make block-image`` gave a
picture byte for byte equal to R25's, which the README keeps.

5. Limits of the fix
====================

The trim removes one rail-to-strap connection for each marker it clears.
One in R26 moved no drop figure, but a route that leaves many such markers
(R14 left 111, against the via stacks of the first M5 straps) would take
out as many stacks, and the drop would then need a fresh look; the stage
prints each stack it takes out. The cause, M5 straps whose centres miss
the M3 track grid, is still in the top's grid. Putting the straps on the
track grid (record R23, section 5) needs a new floorplan and a full
rebuild of the top (about 6 hours on this machine), which R26 did not
attempt, and stays open as a later job.

6. Not run
==========

A ``--record`` run on R26: the release runs compared R25's record and
found every figure equal, so ``signoff.csv`` stays R25's. A rebuild of the
top with an empty build folder: R26's stages up to the route stage are
R25's, which was one.
