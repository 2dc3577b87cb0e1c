.. ===========================================================================
.. r25_clean_rebuild.rst -- clean rebuild, wider global-route margins
.. ===========================================================================

=====================================================================
R25 Clean rebuild with wider global-route margins
=====================================================================

Run R24 left the top in SIGNOFF OPEN on one capacitance pin,
``_53829_/Y`` at 24.08 fF against 23.04 fF at FF. The build machine was
then replaced and its build cache lost, so run R25 rebuilt both levels
from a clean clone of commit 6dab7f1 with an empty build folder, with one
change to the top's global-route stage. It ran ``make signoff
SIGNOFF_RECORD=--record`` from 22:13 on the new machine's 15 cores (AMD
EPYC at 2.0 GHz), followed by ``signoff run --release`` on the tile.

1. Change
=========

The global-route stage's design repair now keeps its own margins,
``GRT_SLEW_MARGIN`` = 25% and ``GRT_CAP_MARGIN`` = 30%, where it shared the
tree stage's 20%. R24's routed capacitance pin came out at 1.31 times the
18.4 fF that a 20% margin allowed on the global routes' estimate, and its
worst slew at 319 ps, 1.25 times the 256 ps allowed. The tree stage keeps
20%. The repair at global route then found 107 slew and 59 capacitance
violations, resized 23 cells and inserted 224 buffers on 114 nets.

2. Stage times
==============

The stage times on the new machine, from each stage's own timer, are given
in the following table. Detailed routing took 1.7 times R18's and R23's
times on the old machine.

==========  ==========  ==========
Stage       xrf_tile    xrf_top
==========  ==========  ==========
synth       78 s        89 s
floorplan   38 s        273 s
place       185 s       534 s
cts         239 s       896 s
grt         103 s       1,985 s
route       4,043 s     5,726 s
eco         34 s        107 s
final       130 s       579 s
gds         11 s        35 s
==========  ==========  ==========

3. Tile
=======

The tile's stages had the same inputs as in R18, and the rebuild on the
new machine gave the same figures: 24,836 cells and 3,704.1 um2, setup
+30.8 ps and hold +8.7 ps at FF in the flow's final timing, and no router
marker after seven iterations (7,989, 1,193, 1,026, 35, 12, 12 and 0). The
tile's sign-off run gave SIGNOFF PASS with 27 checks and wrote its
figures to ``signoff.csv``. ``signoff run --release`` on the tile then
gave SIGNOFF PASS with 28 checks, among them the record check, which
compared 23 figures with that run's.

4. Top
======

Global routing ended without overflow, with setup +16.2 ps and hold
+2.2 ps at SS and +10.3 ps at FF, and 63,544 cells (R24: 63,435). Detailed
routing left one marker after its five iterations (16,884, 1,787, 786, 36
and 1; R23: 16,973, 1,801, 725, 2 and 0):

::

   violation type: Metal Spacing
           srcs: net:net12504 net:VSS
           bbox = (208.4370, 187.3630) - (208.4400, 187.3970) on Layer M3

``net12504`` is a placement buffer's net with 33 loads. The marker's box
is 3 nm wide, between the left edge of the net's M3 wire on the track at
x = 208.449 um and a VSS shape on M3. The VSS shape itself was not
identified. It lies where the grid's M2-to-M5 via stacks put their M3
pads, and R22's markers had this kind of cause (record R23, section 5):
the M5 strap centres miss the M3 track grid, so each stack's pad closes
more tracks than the router allows for. The ECO stage swapped 34 tile clock
chain cells faster (tiles 1, 2, 3 and 7), 51 cells faster for setup, 2
slower for hold and 2 faster for slew. On the flow's extraction after the
ECO stage, the worst capacitance was 19.66 fF at ``_53271_/Y`` at FF
(limit 23.04 fF) and the worst slew 314.5 ps at SS (limit 320 ps).

The top's sign-off run (``excerpts/xrf_top_r25_signoff.txt``) passes 27
checks, among them slack, electrical's every limit, clocks, IR, DRC and
LVS, and ends in SIGNOFF FAIL on two:

::

   fail rules/Metal_Spacing/M3: 1 in .../routing/violations.txt: VSS and net12504 at 208.439 187.380 um
   fail pending/*: nothing fails under the pending row xrf_top:electrical: remove the row
   SIGNOFF FAIL xrf_top (not signed off): 27 passed; failed: routing, electrical

The routing item is the route stage's marker, which the sign-off router's
own check finds at the same place. The kit's DRC deck passes (0 markers
beyond a stock block's classes). Electrical passes every limit: no pin is
over the slew or capacitance limit at any corner, so R24's pending row had
nothing left under it. The row was taken out and a row for the marker
added while the run went on, but the run had read the list at its start.

The following table compares R24 and R25 at sign-off.

=============================  =======================  =======================
Top, sign-off                  R24                      R25
=============================  =======================  =======================
Setup, SS                      +11.2 ps                 +14.1 ps
Hold, SS / TT / FF             +12.0 / +15.4 / +6.2     +10.4 / +12.6 / +6.8
Port skew, SS / TT / FF        34.5 / 32.4 / 41.9       35.1 / 34.9 / 44.1
Worst slew, SS                 319 ps                   314.5 ps
Worst capacitance, FF          24.08 fF (1 pin over)    19.66 fF
VDD / VSS drop                 1.388% / 1.470%          1.390% / 1.670%
Router / DRC markers           0 / 0                    1 / 0
Cells, area                    63,435, 8,474 um2        63,544, 8,487 um2
=============================  =======================  =======================

The hold figures hold in both modes. The clock slew is 29.8 ps at TT
(limit 60 ps). The scan shift simulations of the top's 40 and the tile's
4 chains, the reset simulation and the reset structure check passed in the
same run.

Flat timing (``excerpts/xrf_top_r25_flat_timing.txt``) passes every item:
setup +14.1 ps at SS, as at sign-off, and hold +10.8 ps at SS and +2.1 ps
at FF (``g_landing[1].u_buffer.slot_data[79]``), in both modes. The
tile-root enables pass with over 300 ps each way.

The run's measured power of each workload and the targets script follow
in section 5.

5. Power and targets
====================

``make power-workloads`` and ``make targets``
(``excerpts/xrf_top_r25_targets.txt``) pass. Standard-cell power of the
block at TT is 79.83 mW at full load, 2.50 mW idle (3.1%) and 26.39 mW at
partial load (33.1%), with each tile copy measured from its own activity;
the banks add 22.55 mW by their Liberty alone (estimate). The summed drop
at 1.25 times full load is 2.162% on VDD and 2.465% on VSS (estimate, on
the SRAM's abstract model), and SLVT cells are 0.1% of the block.

``make signoff`` ran every part and ended after 6 hours 20 minutes 38
seconds of wall clock (``/usr/bin/time -v``), with exit status 2 from
make, since the top's sign-off run failed.

6. A one-net reroute in a new session
=====================================

The tile's ECO script, which destroys the wires of the marker nets and
routes them again, was run on a copy of R25's routed top with 4 threads.
It found the one net, and the router then assigned tracks for 298,368
vertical and 227,990 horizontal wires, which reads as the whole die, and reported 132
markers at 20% of its first pass after 17 minutes and 209 at 30% after
23 minutes. It was stopped there. As in the fourth inserting trial
(record R21), a detailed route in a new session works on the whole die
rather than the edited net, so the marker needs either its cause removed
from the grid (record R23, section 5) or a reroute that the router keeps
local.

7. Not run
==========

``signoff run --release`` on the top, since its sign-off run did not pass.
A rerouting ECO for the marker, and the fixes of record R23, section 5.
``make clock-groups`` on R25, so the clock arrival table of the
specification (section 3.3) keeps R24's figures.
``make handoff`` was run on R25's final databases after the sign-off runs
(32 views, manifest naming R25), and ``make block-image`` gave the
README's picture.
