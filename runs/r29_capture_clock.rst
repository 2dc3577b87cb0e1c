.. ===========================================================================
.. r29_capture_clock.rst -- capture clock swaps for hold, release runs
.. ===========================================================================

=====================================================================
R29 Capture clock swaps for hold in the top's ECO stage
=====================================================================

Run R28's second route (commit 39c96c9) failed one check at the top, hold
at FF: -7.3 ps at one endpoint, ``u_phase.run`` to ``u_phase.count[15]``,
in both modes. Run R29 adds a step to the top's ECO stage that makes the
capture clock of such an endpoint earlier by threshold swaps on its clock
path, and ran ``make signoff SIGNOFF_RECORD=--release`` at commit 4d20d99
on R28's second route. The build folder was that route's, with the
checkout's path written again into the stage keys, so every stage up to
the top's route stage was taken from it by its key, and the top's ECO and
final stages ran again.

1. The path
===========

The ECO stage's closing report of R28 gives the path at FF:

::

   499.7  499.7   clock network delay (propagated)
    32.0  531.7 ^ u_phase.run$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_L)
     3.5  535.2 v _63265_/Y (INVx6_ASAP7_75t_SL)
    19.5  554.7 v hold27471/Y (BUFx2_ASAP7_75t_R)
    24.4  579.1 v _63400_/Y (OA211x2_ASAP7_75t_R)
    41.7  620.8 v hold18550/Y (HB4xp67_ASAP7_75t_R)
   619.6  619.6   clock network delay (propagated)
    -7.3          slack (VIOLATED)

``u_phase.run`` sits on a free leaf (``clock_leaf_46``, 11 registers of
the sync and counter logic) at the end of 26 SLVT delay buffers, and
``u_phase.count[15]`` below the counter's clock gate, fed from the trunk's
column 1, 120 ps later at FF. The ECO stage swaps only cells on a failing
path's data side, and only where setup at the cell's pin keeps 40 ps
(``ECO_SETUP_KEEP``): the three cells after the inverter were RVT
already, and the launch register's and the inverter's output pins had
19.7 ps of setup at SS.

What-if swaps on R28's ECO database with the route stage's SPEF, SS and FF
loaded in one session as in the ECO stage, gave the following, with hold
at FF on the endpoint and the worst setup at SS:

=======================================================  ============  ============
Swap (each from R28's ECO database)                      Hold FF (ps)  Setup SS (ps)
=======================================================  ============  ============
none                                                     -7.3          +13.3
launch leaf's delay buffers SLVT to LVT, 10 of them      +0.8          -25.7
``u_phase.run`` LVT to RVT                               -0.3          -3.6
``_63265_`` SLVT to RVT                                  -5.3          +11.8
capture: 3 clock buffers LVT to SLVT, the register RVT   -1.3          +13.3
=======================================================  ============  ============

The launch side costs setup at SS about five times what it gains at FF,
since the leaf's registers launch the tile links' copy-gate enables, the
worst setup paths of the top (+13.3 ps). The capture side costs nothing
there: the registers below the counter's clock branch had 105 ps of setup
at SS or more, and their own launched paths 25.5 ps of hold at FF.

2. Change
=========

Commit ec72d48 adds a step to the top's ECO stage after its hold passes.
Each endpoint still under ``ECO_HOLD_MARGIN`` (5 ps) at SS or FF has its
capture register tried one step slower, then each cell on its clock path
one step faster, one at a time from the register back, up to the first
trunk cell or a net that also clocks a macro. After each swap the stage
times again: the swap stays where the endpoint's hold rose and no check at
the registers and clock gates below the cell (setup into and from them at
SS, hold into and from them at SS and FF) fell under its margin and below
where it stood; otherwise it is undone and the walk ends. The swaps keep
each cell's outline and pins, so no route changes. The stage logs each
swap (FLW-0159) and counts them in its summary.

Commit 4d20d99 took the top's hold row out of ``signoff/pending``, so that
the release run would find no open item.

3. Result
=========

The ECO stage, on R28's route database, made the same 15 tile clock chain,
29 setup and 112 hold swaps as in R28, then:

::

   [INFO FLW-0159] u_phase.count\[15\]$_SDFFE_PP0N_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, 1 sinks below
   [INFO FLW-0159] clkbuf_1_1__f_u_phase.count_clk: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, 8 sinks below
   [INFO FLW-0159] clock_pad_2115: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, 8 sinks below
   [INFO FLW-0159] clkbuf_0_u_phase.count_clk: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, 16 sinks below
   [INFO FLW-0159] u_phase.u_count_gate.u_cell: ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L, 16 sinks below
   [INFO FLW-0159] clock_leaf_187: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL, 34 sinks below
   [INFO FLW-0158] u_phase.count[15]$_SDFFE_PP0N_/D: 6 capture clock cells swapped, hold -7.3 to 3.3 ps

The stage took 87 s and the final stage 372 s
(``excerpts/xrf_top_r29_stages.txt``). The walk ended at the next cell
up, the builder's leaf buffer below the trunk's tap of column 1, which
the step did not swap, 1.7 ps short of the stage's 5 ps margin. The final
stage gave setup +13.3 ps at SS and hold +10.1 ps at SS and +3.3 ps at FF
on the flow's extraction, with 64,499 cells (897 SLVT).

4. Sign-off
===========

The tile's ``signoff run --release`` (``excerpts/xrf_tile_r29_release.txt``)
gave SIGNOFF PASS with 28 checks on the tile of R27, whose inputs are
unchanged. The top's (``excerpts/xrf_top_r29_release.txt``), which started
once the tile's sign-off and power runs had ended and took 34 minutes,
gave:

::

   pass hold/func/FF: 0.00325 ns (at least 0), u_phase.run$_SDFFE_PN0P_/QN to u_phase.count[15]$_SDFFE_PP0N_/D
   pass hold/func/SS: 0.010589 ns (at least 0), xb7_data[11] to u_tile7/bus_data[11]
   pass port_skew/func/SS/exch_clk: 0.035651 ns (at most 0.05), g_read[1].u_port.capture_row[2]$_DFF_P_/CLK at 0.8856, mean 0.8499; 0 of 320 port registers over
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS xrf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(the item lines are read from the run's ``report.json``; hold in the
shift mode is the same at each corner). The sign-off timer agrees with the
ECO stage's to the 0.1 ps on the endpoint, as it did in R28 (-7.257 ps
both). Hold at SS reads +10.6 ps at tile 7's bus input, where R28's run
read +18.8 ps as its worst SS hold; the flow's final report put that input
at +10.2 ps in R28 and +10.1 ps in R29. The sign-off port budgets count
from the register nearest the clock's mean arrival, which each run picks
again (``g_landing[5].u_buffer.slot_data[41]`` in R29); the move of 8 ps
was not looked into further.

The following table compares R28's second route and R29 at sign-off.

=============================  =================  =================
Top, sign-off                  R28, 39c96c9       R29, 4d20d99
=============================  =================  =================
Verdict                        FAIL (slack)       PASS with
                                                  ``--release``
                                                  (30 checks)
Setup, SS                      +13.3 ps           +13.3 ps
Hold, SS / TT / FF (ps)        +18.8 / +17.3 /    +10.6 / +16.7 /
                               **-7.3**           +3.3
Port skew, SS / TT / FF (ps)   35.6 / 26.5 /      35.7 / 26.5 /
                               27.6               27.6
Worst slew SS, cap FF          317.4 ps,          317.4 ps,
                               20.93 fF           20.93 fF
Clock slew, TT                 28.9 ps            28.9 ps
VDD / VSS drop                 1.303% / 1.381%    1.303% / 1.381%
Router / DRC markers           0 / 0              0 / 0
Cells (SLVT), area             64,499 (893),      64,499 (897),
                               8,595 um2          8,595 um2
=============================  =================  =================

Beside and after the sign-off run, ``make signoff`` ran the four-state
reset simulation (66 passed), the reset structure check (0 rules failed),
the scan shift simulations of the tile's 4 and the top's 40 chains (all
passed), flat timing (``excerpts/xrf_top_r29_flat_timing.txt``: every
item passes; hold +10.5 ps at SS and +3.3 ps at FF on the same endpoint,
both modes), ``make power-workloads`` and the targets script
(``excerpts/xrf_top_r29_targets.txt``: SLVT 1.4% of the top, 897 cells,
and 0.4% of the block; summed drop at 1.25 times full load 2.053% on VDD
and 2.104% on VSS; idle 4.1% and partial load 33.8% of 80.95 mW of
standard-cell power; all estimates, on the SRAM's abstract model). It
ended after 1 hour 29 minutes with exit status 0. The drop figures equal
R28's to the digits given; the swaps moved no supply shape.

5. Other runs on R29's databases
================================

``make handoff HANDOFF_RUN='R29 (commit 4d20d99)'`` built the 32 views
from R29's final databases at 3 threads beside the tile's sign-off run,
and ``make clock-groups`` gave the table of the specification's section
3.3 (R29). ``make block-image`` gave a picture byte for byte equal to
R28's second route (``images/xrf_top_block_r28.png``), which the README
now shows. After the release runs, ``signoff run -j 7 --record
signoff/xrf_top.toml`` on the same databases gave SIGNOFF PASS (29
checks; the record check does not apply while recording) and wrote the
top's rows of ``signoff.csv`` (setup +13.26 ps, hold +3.25 ps, 8,594.5 um2
of cells, 137.0 mW), which until then held R27's. The tile's rows stay
R27's, which the tile's release run matched within the record check's
bounds.

A CI-like ``make test CORES=3 NUM_THREADS=2`` in a clean clone of
commit 4d20d99 with an empty HOME, at nice 15 beside the top's runs,
passed in 786 s.

6. Limits of the fix
====================

The step closes a hold miss only where the capture registers' setup and
the hold of the paths that they launch have room. Its walk stops at the
first trunk cell and at the first swap that fails its checks: in R29 it
ended at +3.3 ps, 1.7 ps under the stage's own margin, and sign-off
agreed with the stage on this endpoint to 0.1 ps.
A wider miss would still need a delay cell on the routed database, which
the ECO stage cannot insert (records R21 and R25), or a global route whose
hold repair keeps these paths' margin.
