.. ===========================================================================
.. r28_free_leaves.rst -- free clock leaves balanced at SS and FF
.. ===========================================================================

==========================================================================
R28 Free clock leaves balanced at SS and FF: the top rebuilt from its tree
==========================================================================

Run R27's top failed one check, the port skew at FF: 59.0 ps against the
specification's 50 ps at ``g_read[1].u_port.capture_valid``, with 36 of
320 port registers over. Run R28 changes the top's tree stage so that the
leaves of the free register tree are balanced at FF as well as at SS, and
builds the top again from that stage twice, each time with ``make signoff
SIGNOFF_RECORD=--release`` on the machine of R27:

- the first route, at commit 0db8010, in R27's clone and build folder,
  whose tile stages and top synthesis, floorplan and placement had the
  same inputs as in R27 and were taken from the folder by their keys;
- the second route, at commit 39c96c9, in a second clone of the
  repository at another path, whose build folder took the tile and the
  top's stages up to placement from the first by copy, with the clone's
  path written into their keys in place of the first's (the keys hold
  the checkout's path and the inputs' hashes); every stage from the top's
  tree on ran again there.

1. Cause, measured on R27's databases
=====================================

The tree stage's own timer (``flow/scripts/xrf_top/cts.tcl``'s loading,
constraints and placement estimate, SS, TT and FF loaded in one session)
was run by hand on R27's tree-stage database, and with R27's final SPEF on
its final database. The clock arrival at every register was read at each
corner and compared with the mean of all registers of ``exch_clk``. On the
final database this reproduced the sign-off offsets of the worst capture
register within 1 ps (-27.7, -44.7 and -59.9 ps at SS, TT and FF, against
sign-off's -28.1, -44.6 and -59.0).

========================================  ======  ======  ======
``g_read[1].u_port.capture_valid``,       SS      TT      FF
offset from the mean (ps)
========================================  ======  ======  ======
tree stage, placement estimate            -1.6    -17.3   -31.8
final database, final SPEF                -27.7   -44.7   -59.9
========================================  ======  ======  ======

Two causes add up.

- The register sits on a free leaf: no clock gate and no trunk buffer lies
  between it and the clock pin. Its path is five tree buffers, 21
  ``BUFx4`` LVT delay buffers and a leaf buffer. The stage padded each
  leaf to its target at SS alone. A chain of these delay buffers keeps
  58% of its SS delay at FF (26.2 and 15.2 ps a buffer, read along the
  path), while the mean path, through the block-root gate and the trunk's
  long nets, keeps 64%. So the leaf was 31.8 ps early at FF already in the
  stage's estimate.
- From the estimate to the final extraction, the trunk's long nets took
  more delay and the free tree's nets less. On the path of a bank register
  below the trunk, the three trunk nets from ``trunk_root`` to
  ``trunk_column_2`` took 161.6 ps at SS in the estimate and 212.8 ps
  after routing (122.4 and 169.8 ps at FF). These nets are 124 to 168 um
  long with up to four loads, and carry no non-default rule; the tree
  builder's own root nets carry its double-spacing rule. Against the free
  leaves, the registers below the trunk came about 26 ps later after
  routing than estimated, nearly the same at every corner (26, 27 and
  28 ps at SS, TT and FF for the leaf above).

Swapping the 21 delay buffers of that leaf to ``BUFx4`` SLVT in place, on
the final database and SPEF, gave 22.3 and 14.2 ps a buffer at SS and FF:
a chain of them keeps 64% of its SS delay at FF, as the mean path does.

2. Change
=========

Commits a7eb781 and 0db8010 change the top's tree stage (the first route),
and 3e51f5d and 39c96c9 change two settings after it (section 3):

- A free leaf is one whose registers have no clock gate and no trunk
  buffer between them and the clock port (0db8010; the first trial of
  a7eb781 took the builder's register trees below the trunk taps for
  free ones by the name of their root, and was stopped in its tree stage).
- Free leaves take ``CLOCK_FREE_DELAY_BUFFER`` = ``BUFx4_ASAP7_75t_SL``.
  At the first balance pass they are padded to the target at SS, as
  before. From the second pass, each takes the number of delay buffers,
  added or taken out, that brings its mean arrival nearest, at SS and FF
  alike, to the mean of all registers plus ``CLOCK_FREE_ROUTE_PS`` =
  26 ps, the trunk's extra delay after routing measured above. The
  delay of a free delay buffer at each corner is measured in place at
  each pass.
- The stage writes where each free leaf stands after each pass and at the
  end (``reports/cts/free_leaves*.txt``).

Every other leaf and the tile clock pins are balanced as before. The
stage's other steps are unchanged. The pending row of the port skew was
cleared in a7eb781 for the run.

3. First route
==============

The first route, at commit 0db8010, aimed the free leaves 26 ps after the
mean. The tree stage found 21 free leaves (about 90 registers) and added
2,808, 854 and 74 delay buffers in its three passes (all leaves). After the
last pass its report put every free leaf between -12.9 and +10.4 ps of
its aim at SS and between -15.3 and -2.0 ps at FF, on its estimate. The
global route ended without overflow; its repair inserted 208 buffers on
104 nets for slew and capacitance. The route stage reached no marker at
its seventh iteration (17,293, 1,841, 787, 28, 8, 8 and 0). The ECO stage
swapped 31 tile clock chain cells faster, 46 cells for setup, 40 for hold
and one for slew, and left four pins over the slew limit. The final stage
gave setup +15.4 ps at SS, hold +10.3 ps at SS and -3.4 ps at FF on the
flow's extraction, with 63,953 cells and 8,522.3 um2 (851 SLVT cells).

The same timer as in section 1, on the route stage's database and SPEF,
put the read ports' capture registers 11.1 to 40.6 ps after the mean at
SS and 1.8 to 24.4 ps after it at FF: the registers below the trunk had
gained within about 10 ps of nothing against the free leaves from the
tree stage's estimate to routing, where R27's had gained 26 to 28 ps, so
the 26 ps aim left the free leaves late.

The top's ``signoff run --release``
(``excerpts/xrf_top_r28_first_route_signoff.txt``) passed 28 checks,
among them clocks, and failed two:

::

   pass port_skew/func/SS/exch_clk: 0.047003 ns (at most 0.05), g_read[1].u_port.capture_row[3]$_DFF_P_/CLK at 0.872, mean 0.825; 0 of 320 port registers over
   pass port_skew/func/TT/exch_clk: 0.03423 ns (at most 0.05), g_read[1].u_port.capture_row[3]$_DFF_P_/CLK at 0.6739, mean 0.6397; 0 of 320 port registers over
   pass port_skew/func/FF/exch_clk: 0.02789 ns (at most 0.05), g_read[1].u_port.capture_row[3]$_DFF_P_/CLK at 0.563, mean 0.5351; 0 of 320 port registers over
   fail hold/func/FF: -0.003401 ns (at least 0), g_bank[7].u_write.bank_wdata[125]$_DFF_P_/QN to g_read[1].u_port.outstanding[2]$_SDFF_PN0_/SI; 1 of 18810 endpoints miss, by 0.003401 ns in all
   fail slew/func/SS: 4 pins over; worst _45561_/A1 0.3417 ns (at most 0.32), _50753_/A1 0.3417 ns (at most 0.32)
   SIGNOFF FAIL xrf_top (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

(the hold and slew items fail in the shift mode too, at the same pins).
The port skew now passes at every corner, but at SS the latest capture
register is 3 ps from the limit. The hold miss is a scan path from an
early bank write register (493 ps at FF) into a read port register on a
free leaf (582 ps), through one ``HB4xp67`` RVT hold cell, with both flops
RVT or LVT already, so the ECO stage's swaps could not close it. The slew
miss is four loads of ``net10020``, a ``BUFx3`` SLVT from placement's
repair driving eight loads about 70 um away, which the global route's
repair had allowed up to 240 ps (25% margin) on its estimate.

Beside and after the sign-off run, the four-state reset simulation (66
passed), the reset structure check (0 rules failed) and the scan shift
simulations of the tile's 4 and the top's 40 chains passed; flat timing
failed only on the same hold path at FF (-3.4 ps, both modes); the targets
script passed (SLVT 1.3% of the top, 851 cells; summed drop 2.051% VDD and
2.112% VSS; idle 4.1% and partial load 33.8% of 80.82 mW; all estimates,
on the SRAM's abstract model). The tile's ``signoff run --release`` gave
SIGNOFF PASS with 28 checks.

Two changes followed for the second route: commit 3e51f5d aims the free
leaves 13 ps after the mean, midway between the two runs' drifts, which
also moves the failing hold path's capture clock about 13 ps earlier; and
commit 39c96c9 lets the global route's repair keep 35% of the slew limit
free instead of 25% (240 ps times the ratio seen, 1.42, is 341 ps; 208 ps
times it is 296).

4. Second route
===============

The second route, at commit 39c96c9, aimed the free leaves 13 ps after
the mean and kept 35% of the slew limit free in the global route's repair.
The tree stage found the same 21 free leaves, and its report put them
between -13.1 and +11.8 ps of the aim at SS and between -15.8 and +5.6 ps
at FF. The global route ended without overflow (17.02% of the resources
used); its repair found 299 slew violations against the wider margin and
inserted 403 buffers on 208 nets, against 208 on 104 in the first route.
Its setup repair ended at -20.0 ps and its hold repair could not meet its
margin everywhere (RSZ-0064): the stage ended at -18.9 ps of hold at FF,
on ``u_phase.run`` to ``u_phase.count[15]`` (the first route's global
route had met hold). The route stage reached no marker at its fifth
iteration (17,424, 1,679, 808, 32 and 0). The ECO stage swapped 15 tile
clock chain cells faster, 29 cells for setup and 112 for hold, and left no
pin over the slew limit. The final stage gave setup +13.3 ps at SS, hold
+10.2 ps at SS and -7.3 ps at FF on the flow's extraction, on the same path
as at global route: ``u_phase.run`` is clocked at 499.7 ps at FF and
``u_phase.count[15]`` at 619.6 ps, through a data path of an inverter, a
``BUFx2`` and an ``OA211x2`` RVT and an ``HB4xp67`` RVT hold cell, so
that the ECO stage's swaps could not close it. 64,499 cells and
8,594.5 um2 (893 SLVT cells).

The top's ``signoff run --release``
(``excerpts/xrf_top_r28_signoff.txt``) passed 29 checks and failed one:

::

   pass port_skew/func/SS/exch_clk: 0.035602 ns (at most 0.05), g_read[1].u_port.capture_row[2]$_DFF_P_/CLK at 0.8856, mean 0.85; 0 of 320 port registers over
   pass port_skew/func/TT/exch_clk: 0.02652 ns (at most 0.05), g_read[0].u_port.capture_row[3]$_DFF_P_/CLK at 0.6365, mean 0.663; 0 of 320 port registers over
   pass port_skew/func/FF/exch_clk: 0.027597 ns (at most 0.05), g_read[1].u_port.ready_q$_SDFF_PN1_/CLK at 0.5296, mean 0.5572; 0 of 320 port registers over
   fail hold/func/FF: -0.007257 ns (at least 0), u_phase.run$_SDFFE_PN0P_/QN to u_phase.count[15]$_SDFFE_PP0N_/D; 1 of 18810 endpoints miss, by 0.007257 ns in all
   SIGNOFF FAIL xrf_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

(the hold item fails in the shift mode too, on the same path). With the
free leaves aimed 13 ps after the mean, the latest read-port capture
register came 35.6 ps after the mean at SS, and the earliest port register
26.5 ps before it at TT and 27.6 ps before it at FF. Routing (no marker),
DRC, LVS, equivalence, electrical (worst slew 317.4 ps at SS against 320,
capacitance 20.93 fF against 23.04), IR (1.303% on VDD and 1.381% on VSS,
estimates on the SRAM's abstract model) and the gate-level bench pass.
Setup is +13.3 ps at SS, hold +18.8 ps at SS and +17.3 ps at TT. Beside
and after the sign-off run, the four-state reset simulation (66 passed),
the reset structure check (0 rules failed) and the scan shift simulations
of the tile's 4 and the top's 40 chains passed; flat timing passed setup
(+13.3 ps at SS) and hold at SS (+15.7 ps), and failed only on the same
hold path at FF (-7.3 ps, both modes). ``make power-workloads`` and the
targets script passed: SLVT 1.4% of the top (893 cells) and 0.4% of the
block; summed drop at 1.25 times full load 2.053% on VDD and 2.104% on
VSS; idle 4.1% and partial load 33.8% of 80.94 mW of standard-cell power
(all estimates, on the SRAM's abstract model). ``make signoff`` ended with
exit status 2 from make, since the top's sign-off run and flat timing
failed.

The following table compares R27 and both of R28's routes at sign-off.

=============================  =================  =================  =================
Top, sign-off                  R27, 12be90c       R28, 0db8010       R28, 39c96c9
=============================  =================  =================  =================
Verdict                        FAIL (clocks)      FAIL (slack,       FAIL (slack)
                                                  electrical)
Free leaves' aim               SS alone, LVT      mean + 26 ps       mean + 13 ps
Port skew, SS / TT / FF (ps)   34.4 / 44.6 /      47.0 / 34.2 /      35.6 / 26.5 /
                               **59.0**           27.9               27.6
Setup, SS                      +15.7 ps           +15.4 ps           +13.3 ps
Hold, SS / TT / FF (ps)        +8.3 / +14.0 /     +11.3 / +9.5 /     +18.8 / +17.3 /
                               +0.6               **-3.4**           **-7.3**
Worst slew SS (ps)             316.4              **341.7**          317.4
Clock slew, TT                 29.2 ps            30.8 ps            28.9 ps
Router / DRC markers           0 / 0              0 / 0              0 / 0
Cells, area                    64,037, 8,529 um2  63,953, 8,522 um2  64,499, 8,595 um2
=============================  =================  =================  =================

The free leaves' balance at both corners holds the port registers within
36 ps of the mean at every corner in this route and within 47 ps in the
first, where R27 missed by 9 ps at FF. Each route missed hold at FF at
one endpoint, on a different path each time, between registers whose
clocks lie 89 to 120 ps apart at FF; the tree stage's change moved the
free leaves, and so these paths, but the misses lie in the closure of
hold after routing, which the ECO stage can only do by swaps. That stays
open, with the item in ``signoff/pending``.

5. Stage times
==============

The top's stage times, from each stage's own timer, are given in the
following table (``excerpts/xrf_top_r28_stages.txt``). The second route
ran beside its own tile sign-off run and the first route's last project
checks, and during its global route beside a CI-like ``make test CORES=3
NUM_THREADS=2`` at nice 15 in a clean clone of 39c96c9 with an empty HOME,
which passed in 12 minutes 51 seconds.

==========  ============  ============
Stage       first route   second route
==========  ============  ============
cts         954 s         783 s
grt         1,405 s       1,815 s
route       2,626 s       3,115 s
eco         60 s          63 s
final       303 s         340 s
gds         19 s          25 s
==========  ============  ============

The second route's global route took longer for its wider slew margin
(403 repair buffers against 208).

6. Not run
==========

An ECO of the second route's hold miss, which the ECO stage's swaps
cannot close (section 4), and a third route. ``make handoff`` and ``make
clock-groups`` on R28's databases: the hand-off views of the integration
notes and the clock table of the specification (section 3.3) stay those
of R26. A balance of the free leaves on the global route's estimate.
