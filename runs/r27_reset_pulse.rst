.. ===========================================================================
.. r27_reset_pulse.rst -- read-port gating for short exchange reset pulses
.. ===========================================================================

=====================================================================
R27 Read ports held for a short exchange reset pulse: both levels rebuilt
=====================================================================

An ``exch_rst_n`` pulse that covers fewer than two ``exch_clk`` edges
reopened the read ports before the exchange logic had entered reset: a
held response was shown again, and a request taken at the edge at which
the logic entered reset was never answered. The fix changes the top's RTL,
so run R27 built both levels again from a clean clone with an empty build
folder, on a new machine of the same kind as R25's (15 cores, 48 GB). The
routed databases of R26 were not on it, so an ECO on them was not
possible. An earlier start of the same run on the previous machine ended
when that machine was shut down during the top's detailed route, and left
no results.

R27 ran in two passes, each a ``make signoff SIGNOFF_RECORD=--record`` in
the same clone. The first, at commit ceaaea2, built both levels; the
tile's sign-off run passed, and the top's route stage left five router
markers, so the pass was stopped at the start of the top's sign-off run. A
sign-off run of that top was made apart, on a copy of its databases
(section 6). The second pass, at commit 12be90c, lets the top's router run
up to nine iterations; only the top's route stage and the stages after it
ran again, the others being taken from the build folder by their keys.

1. Cause and fix
================

Each read port gated ``rd<r>_req_ready`` with its ready register, the
internal reset and the early reset, and ``rd<r>_rsp_valid`` with the
response register and the early reset. The early reset is the reset
synchronizer's second stage; it is low from the fall of the pin until the
second edge after its rise. The internal reset (the exchange hold
register) falls at the third edge after the pin falls. A pulse that
covers fewer than two edges lets the early reset rise again before the
internal reset has fallen, so for one or two cycles neither term held the
port.

Commit 081e9c8 also gates both outputs with the second settling flop
(``rst_n_sync``), which falls at the second edge after the pin falls and
rises two edges after the early reset, no earlier than the edge at which
the internal reset clears the ports' registers. The outputs now stay low
from the fall of the pin until the logic leaves reset at the 12th edge
after the rise, for a pulse of any width (specification, section 4). The
slave's ``ahb_hreadyout`` already had the settling flops' output among its
terms, since that is the fabric side's internal reset. No other output or
enable is gated by an early reset.

2. Bench
========

The bench's ``exch_reset`` run (commit 4b905a7) now pulses the pin while
one read port holds a response with ``rd<r>_rsp_ready`` low and the other
presents a request in every cycle, once inside one cycle (low for 200 ps,
no edge) and once across exactly one edge, with each port in each role.
It checks that both outputs are low at every sample from the fall to the
12th edge after the rise, that no request or response is taken in that
time, and that every read accepted after the reset is answered with the
bank's data. On the RTL before 081e9c8 it fails with 28 mismatches, the
first

::

   MISMATCH t=10304.500ns cycle=10304: port 0: req_ready 1 rsp_valid 1 during exchange reset

and with the fix the bench passes (16 of 16 items at the top).

What the case does not do: it tries one pulse width inside a cycle
(200 ps) and not the range of 100 to 700 ps; it counts requests and
responses taken in reset, not each tag; it samples at the edges, just
after the fall and mid-cycle, not continuously; the bench stops at 40
mismatches, which on a bad RTL can hide later sub-cases; and its check at
the release edge also passes on the RTL before the fix.

3. ECO stage
============

Commit ceaaea2 lets the top's ECO stage take a clock gate whose enable
misses setup as a swap candidate, one flavour faster (RVT to LVT to SLVT,
same outline and pins). In the earlier start of this run, as again in
R27's first pass, the enable of ``u_receive.u_response_gate`` missed setup
by 17.5 ps at global route on a path whose cells were all SLVT already, so
that the gate's own setup time was the part left to move; in a probe on
that start's placed database an LVT gate took 29 ps off that check. In
R27 the stage swapped that gate from RVT to LVT, and sign-off's
equivalence check passed with it.

The supply trim of record R26 stays in the stage: it acts on each spacing
marker between a supply via stack's pads and a signal wire that the route
stage leaves, whose cause, M5 straps off the M3 track grid, is still in
the grid. In R27's first pass it read five markers and cleared none, since none lay
against a supply via stack's pads (section 6.1); the second pass's route
left no marker.

4. Stage times
==============

The stage times, from each stage's own timer, are given in the following
table. This machine routed the tile in 0.60 times R25's time. The top's
route, ECO, final and GDS stages of the second pass are given apart.

==========  ==========  ============  ============
Stage       xrf_tile    xrf_top,      xrf_top,
                        first pass    second pass
==========  ==========  ============  ============
synth       41 s        48 s          --
floorplan   18 s        150 s         --
place       105 s       418 s         --
cts         100 s       588 s         --
grt         60 s        1,585 s       --
route       2,420 s     2,879 s       3,635 s
eco         16 s        61 s          74 s
final       57 s        310 s         385 s
gds         5 s         26 s          29 s
==========  ==========  ============  ============

The second pass's route took 756 s more than the first for its three
more iterations and for running beside the tile's sign-off runs and the
first pass's sign-off copy (section 6). Beside the first pass's stages
ran only its own tile sign-off runs and, during the tile's route, a CI-like
``make test CORES=3 NUM_THREADS=2`` at nice 15 in a clean clone of
ceaaea2 with an empty HOME, which passed in 15 minutes 31 seconds.

5. Tile
=======

The tile's stages had the same inputs as in R25 and R26 and gave the same
figures: 24,836 cells and 3,704.1 um2, hold +8.7 ps at FF in the flow's
final timing, and no router marker after seven
iterations (7,989, 1,193, 1,026, 35, 12, 12 and 0). The tile's sign-off run
with ``--record`` gave SIGNOFF PASS with 27 checks in each pass, and the
figures it wrote equal R25's record, so ``signoff.csv``'s tile rows did
not change. The tile's idle and partial-load power runs (``make
power-loads-tile``) passed in the second pass.

6. Top
======

6.1 First pass
--------------

Global routing ended without overflow (17.08% of the resources used; R25
17.55%), after a repair that found 88 slew and 62 capacitance violations
and inserted 212 buffers on 106 nets. Its setup repair started from
``rd1_req_ready`` at -234.9 ps, the new gate on the output path against its
port budget, and ended at -17.4 ps on ``u_receive.u_response_gate``'s
enable, on a path of SLVT cells; hold was met (+23.6 ps at SS and +19.8 ps
at FF). Detailed routing left five markers after its five iterations
(16,779, 1,825, 897, 9 and 5; R25: 16,884, 1,787, 786, 36 and 1), all on
M2:

::

   violation type: Metal Spacing
           srcs: net:VDD net:clknet_0_exch_clk_regs
           bbox = (187.4910, 127.1790) - (187.5420, 127.2060) on Layer M2
   violation type: Lef58SpacingEndOfLine
           srcs: net:net12055 net:_24633_
           bbox = (67.2710, 96.2640) - (67.2970, 96.2820) on Layer M2

and three end-of-line keep-out markers at the same place as the second.
The ECO stage's supply trim cleared none: no supply via stack touches the
first, and the others lie between two signal nets. The route stage's
timing was -68.0 ps setup at SS (``u_receive.address[7]`` to
``u_receive.response_data[15]``, 104 ps of it in wires), -15.0 ps hold at
SS and -9.6 ps at FF. The ECO stage swapped 11 tile clock chain cells
faster (tiles 1 and 3), 47 cells faster for setup, among them the response
gate's ``ICGx1`` from RVT to LVT, and 64 slower for hold. The final stage
gave setup +15.7 ps, hold +11.7 ps at SS and +0.6 ps at FF on the flow's
extraction, with 64,037 cells and 8,528.8 um2.

The first pass was stopped when the top's sign-off run started, since its
routing check would fail on the five markers. A ``signoff run -j 3`` on a
copy of that top's databases, in a clone at the same commit, passed 23
checks, among them equivalence, LVS, slack, electrical, power, IR and the gate-level bench, and failed two
before it was stopped, after 62 minutes, with the drc check and the
project checks not yet reported: routing, on the end-of-line markers (the
VDD spacing marker was not among its items), and clocks, on the port skew
at FF:

::

   fail port_skew/func/FF/exch_clk: 0.058513 ns (at most 0.05), g_read[1].u_port.capture_valid$_SDFF_PN0_/CLK at 0.4943, mean 0.5528; 36 of 320 port registers over

6.2 Second pass
---------------

Commit 12be90c lets the top's router run up to nine iterations and stop
earlier at no marker (the tile's limit is seven). The route stage ran
again from the same global route, and repeated the first pass's first
five iterations exactly (16,779, 1,825, 897, 9 and 5 markers), then went
on to 1, 1 and 0 in its sixth to eighth. The ECO stage found no marker for
the supply trim and made the same swaps as in the first pass (11 tile
clock chain cells, 47 for setup, 64 for hold), and the final stage gave
the first pass's timing: setup +15.7 ps, hold +11.7 ps at SS and +0.6 ps
at FF on the flow's extraction.

The top's ``signoff run --record`` (``excerpts/xrf_top_r27_signoff.txt``)
passed 28 checks and failed one:

::

   FAIL  clocks       15 of 16 items passed, 1338 s
           fail port_skew/func/FF/exch_clk: 0.058981 ns (at most 0.05), g_read[1].u_port.capture_valid$_SDFF_PN0_/CLK at 0.4938, mean 0.5528; 36 of 320 port registers over
   PASS  routing      6 of 6 items passed, 2125 s
   SIGNOFF FAIL xrf_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Routing reads 0 violations, 0 shorts and 0 opens of 67,785 signal nets;
the kit's DRC deck, LVS, equivalence (the response gate's LVT clock gate
among the swapped cells), the gate-level bench, electrical, IR and slack
pass. The run wrote its figures to ``signoff.csv``, whose top rows are
therefore those of a top that did not sign off; R26's rows, which release
1.0's ``--release`` runs compared with, are in the file at commit
e4ecfab. The port skew passes at SS (34.4 ps, at a response register) and
at TT (44.6 ps), and the fabric clock's at every corner. The following
table compares R26 and R27 at sign-off.

=============================  =======================  =======================
Top, sign-off                  R26                      R27, second pass
=============================  =======================  =======================
Verdict                        PASS with ``--release``  FAIL (clocks: port skew
                               (30 checks)              at FF)
Setup, SS                      +14.1 ps                 +15.7 ps
Hold, SS / TT / FF             +10.4 / +12.6 / +6.8     +8.3 / +14.0 / +0.6
Port skew, SS / TT / FF        35.1 / 34.9 / 44.1       34.4 / 44.6 / 59.0
Clock slew, TT                 29.8 ps                  29.2 ps
Worst slew SS, cap FF          314.5 ps, 19.66 fF       316.4 ps, 20.69 fF
VDD / VSS drop                 1.390% / 1.6696%         1.299% / 1.382%
Router / DRC markers           0 / 0                    0 / 0
Cells, area                    63,544, 8,487 um2        64,037, 8,529 um2
=============================  =======================  =======================

The worst hold at FF, +0.6 ps, is a landing slot register into a bank
select register (``g_landing[4].u_buffer.slot_data[132]`` to
``g_bank[1].u_lower_select.word_data[4]``). The output path of the new
gate, ``u_exch_reset_sync.settle_q[1]`` to ``rd1_req_ready``, has
+108.2 ps of setup at SS against its port budget.

Beside the sign-off run, the top's idle and partial-load power runs, the
four-state reset simulation (66 passed), the reset structure check (0
rules failed; the early reset reaches 143 flop data inputs in each read
port and one in the block-root enable register) and the scan shift
simulations of the tile's 4 and the top's 40 chains passed.
After it, flat timing (``excerpts/xrf_top_r27_flat_timing.txt``) passed
every item: setup +15.7 ps at SS, hold +9.0 ps at SS and +0.6 ps at FF, in
both modes. ``make power-workloads`` and ``make targets``
(``excerpts/xrf_top_r27_targets.txt``) passed: block standard-cell power at
TT of 80.20 mW at full load, 2.61 mW idle (3.3%) and 26.64 mW at partial
load (33.2%), the banks 22.55 mW by their Liberty alone; summed drop at
1.25 times full load 2.047% on VDD and 2.106% on VSS (all estimates, on
the SRAM's abstract model); SLVT 0.5% of the top and 0.1% of the block;
channels 6.048 um. The second pass's ``make signoff`` ended after 2 hours
8 minutes of wall clock with exit status 2 from make, since the top's
sign-off run failed.

The picture of the block from the second pass's final DEF is
``images/xrf_top_block_r27.png``.

6.3 Port skew at FF
-------------------

The port registers that arrive early are the read ports' capture
registers, on the always-on tree ``exch_clk_regs``. A timing report at FF
on the first pass's sign-off netlist and parasitics shows the clock path of
``g_read[1].u_port.capture_valid`` as five tree buffers, a chain of 20
``BUFx4`` LVT delay buffers (about 15 ps each) and a leaf buffer, while
most registers, and so the clock's mean arrival, lie below the block-root
gate on the gated trunk, whose buffers drive long nets. The tree stage pads
every leaf to one target at SS. The likely reason, which no run has
measured apart, is that the pads' delay falls more from SS to FF than the
trunk's, so that the padded leaves come ahead of the mean at the faster
corners. The earliest read-port capture register arrived, at sign-off in
the first pass:

====  ==========  =================  ==========
Cor.  Mean (ps)   Earliest capture   Offset
====  ==========  =================  ==========
SS    845.6       818.0              -27.5
TT    658.5       614.5              -44.0
FF    552.8       494.3              -58.5
====  ==========  =================  ==========

The second pass's sign-off gave -28.1, -44.6 and -59.0 ps.

R26's FF port skew was 44.1 ps with the same tree stage; R27's new
synthesis netlist gave a new tree, whose padded leaves came out earlier
against the mean.

A trial on a copy of the second pass's routed database, with the ECO
stage's script run by hand, swapped the pads of each leaf whose registers
arrived at FF more than 40 ps ahead of the mean one step slower (LVT to
RVT), one at a time, before the stage's other passes. A swap was undone
where the leaf's latest register came more than 40 ps after the mean at
SS, or where hold into the leaf's registers or setup from them fell under
the stage's margins (5 and 10 ps) from above them. On the flow's
extraction it found 31 leaves, and swapped 124 pads. Each swap gained
about 2.4 ps at FF, and hold into the leaf, or for some leaves setup from
it, stopped each leaf after 0 to 10 swaps. The leaf of ``g_read[1].u_port.capture_valid``
(``clock_leaf_20``) moved 9.6 ps at FF in four swaps; a fifth would have
taken hold into its registers from 40.6 ps at the start to 1.6 ps. From
the second pass's sign-off offset of -59.0 ps that would leave about
-49 ps against the 50 ps limit. The trial gave too little margin to spend
a run on it and was not committed. A fix at the
cause is for the tree stage to balance the always-on leaves at FF as well
as at SS: pads whose delay falls from SS to FF as the trunk's does, or the
always-on tree fed from a later point of the trunk with fewer pads.

7. Not run
==========

``signoff run --release`` on either level, since the top does not sign
off. ``make handoff`` and ``make clock-groups`` on R27's databases: the
hand-off views of the integration notes and the clock table of the
specification (section 3.3) stay those of R26. A run of the top with the
early-leaf swaps of section 6.3, which was tried on a copy by hand and not
committed. A detailed route of the first pass beyond five iterations in
the same session; the second pass routed again from the global route.
