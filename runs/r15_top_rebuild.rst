.. ===========================================================================
.. r15_top_rebuild.rst -- registered root enable, hold margins, top rebuilt
.. ===========================================================================

=====================================================================
R15 Registered block-root enable, hold margins and the top rebuilt
=====================================================================

Run R14 left the top's setup short by 105.9 ps at the block-root gate's
enable, hold short by about 20 ps at the read port inputs and out of
tile 7, and shift hold and removal short by 113.6 and 83.2 ps at sign-off.
This run changes the enable in the RTL, adds hold margins, a shift-mode
hold repair and slew margins to the top's global-route stage and a hold
ECO stage on the routed database, and rebuilds the top from synthesis with
the power grid of commit 2a63438. The tile is R13's.

Block-root enable
=================

The enable was decoded from always-on registers at the full insertion
delay and captured at the gate, which sees about 300 ps of it, so the path
had the period less the tree below the gate (about 600 ps at SS). Run R14's
worst path, extracted:

::

    u_exch_reset_hold.hold_q$_SDFF_PN0_/CLK   920.8   (leaf of the always-on tree)
    ... NOR2, AO21, BUFx24, enable branch, INV, OR5x2, BUFx12f
    u_root_gate.u_cell/ENA                  1264.7
    u_root_gate.u_cell/CLK                  1264.8   (next edge)
    library setup time                       -76.0
    slack                                   -105.9

The enable is now a register beside the gate (commit af0febb). It takes
the value that each term will have after the next edge: the reset hold
register's next value, the phase unit's sync and run terms, the read
ports' next outstanding count and the receive side's next state. The
first tree stage on this RTL put the response ready inputs 12 levels from
the register, through the count's sum, at -169.9 ps before repair
(commit 4abefc6 then compared the present count instead, and the path was
still -163.0 ps, six levels and a 150 ps wire from the spine's end). The
read ports' term now leaves out a response taken in the same cycle
(commit 8114b45), so the gate stays open one edge longer after the last
response of a burst, and no response ready input reaches the register. The
bench, coverage and the top's and tile's mutant checks pass on each of the
three versions, with the survivors of record R05.

Estimates against extraction
============================

On R14's final database, the clock arrival of every register was measured
three ways: with the placement estimate at the M5 clock wire setting that
the tree stage uses, with the same at M6, and with the extraction. The
estimate puts the mean 53 ps late at SS (M5) or 3 ps early (M6), but the
arrival of each register relative to the mean, which is what the port
budgets and hold depend on, is within 13.4 ps RMS of the extraction at
either setting. The outliers decide the port checks: the exchange reset
hold register is 18 ps after the mean in the estimate and 77 ps after it
extracted, which is the port skew that sign-off failed. The clock wire
setting was therefore left at M5.

The flow's own timing also chooses a different reference register for the
port budgets than sign-off does, since the flow loads both corners into one
session and takes the register nearest the mean at both, while sign-off
times one corner at a time. On R14's routed database the flow saw shift
hold at scan_in[37] at -59.2 ps where sign-off saw -113.6 ps.

Repairs that R14 undid
======================

The global-route stage's setup repair resized the exchange reset's hold
buffer ``hold20249`` from HB4xp67 to BUFx4 (the reset's 1 ns bound reaches
``rd<r>_req_ready``), which took shift removal at the reset synchronizer
from +72.7 ps after the tree to -83.2 ps at sign-off. ``scan_in[37]``
reached its first flop with no buffer at any stage, and 76 pins were over
the slew limit after routing, by up to 61.5 ps.

Changes
=======

The following settings of the top were changed for this run (commit
f250a91).

=======================  =========  =========  ====================================
Setting                  R14        R15        Reason
=======================  =========  =========  ====================================
``HOLD_MARGIN``          10 ps      25 ps      hold fell 22 ps (SS) and 21 ps (FF)
                                               from global route to sign-off
``HOLD_BUFFER_PERCENT``  20         30         room for the larger margin
``PORT_HOLD_MARGIN``     none       30 ps      read inputs; scan and reset inputs
                                               in shift mode
Shift hold repair        tree       tree and   the global route's setup repair
                         stage      global     undid it
                                    route
``SLEW_MARGIN``,         0          20%        slew and capacitance after routing
``CAP_MARGIN``
ECO stage                marker     timing     repair on the route stage's
                         reroute    repair     extraction, both modes; it stopped
                                               with RSZ-0074 and was taken out
                                               again (commit 43a831a)
=======================  =========  =========  ====================================

The port margin lowers the ports' minimum input delay in the repair's
session only. The sign-off constraints are unchanged.

Tree and global route
=====================

``make -C flow LEVEL=xrf_top NUM_THREADS=12 grt`` ran from synthesis at
commit f250a91 with the RTL of 8114b45. The balance target was 881.2 ps
(R14: 905.6 ps), and every register group's mean came within 14 ps of it.

The tree stage's hold repair found 12,626 endpoints short of the 25 ps
margin, inserted 16 buffers and resized 3 cells, which took the total
shortfall from 107,510 ps to 1,210 ps and left the worst at -70.6 ps
(RSZ-0064). Its shift pass then added 29 buffers. The stage's own report:

::

    setup WNS SS             -120.7 ps   xs_sync -> u_phase.lead_q[0]
    hold WNS SS               -51.9 ps
    hold WNS FF               -70.4 ps
    cells (no taps)           54158      7,334.7 um2

At global route, the setup repair took the worst from -133.0 ps to
+21.8 ps over its margin, the functional hold pass resized 120 cells and
added no buffer, and the shift pass added 3, one of them an HB4 on
``xs_sync`` (``hold25467``, 148 ps at SS). The stage's final report, with
global-route parasitics, had no overflow:

::

    setup WNS SS             -108.5 ps   xs_sync -> u_phase.lead_q[0], 2 HB4 on the path
    hold WNS SS                -8.8 ps
    hold WNS FF                -8.5 ps
    shift hold WNS FF         -10.4 ps   xb5_data[125] -> u_tile5/bus_data[125]
    cells (no taps)           55972      7,538.6 um2, SLVT 0.2%

Timed with placement parasitics on the same database, the block-root
gate's enable had +45.7 ps (R14: -88.2 ps at global route), and the
enable register's worst input was ``xs_sync`` at -56.6 ps, through the same
HB4. The hold slack of every ``xs_sync`` path was 63 ps or more at FF in
shift mode with the HB4 in place, about 10 ps without it, against the
25 ps margin, so the shift pass put it there. The ECO stage therefore
repairs setup before hold (commit cea90fe).

Routing and the ECO stage
=========================

``make -C flow LEVEL=xrf_top NUM_THREADS=12 final`` started at commit
f250a91. The route stage took 1 hour 43 minutes and left 2 markers after
five iterations (R14: 115), both in the spine next to bank 4 (an M4
spacing to the bank's obstruction and an M6 short). No marker lies at the
left edge, where the grid's M5 straps now start half a pitch in.

=========  ===========  ===========
Iteration  R14 markers  R15 markers
=========  ===========  ===========
0          14,410       15,064
1          1,522        1,453
2          823          778
3          120          14
4          115          2
=========  ===========  ===========

The route stage's extraction gave setup -70.6 ps (64 endpoints, all from
``xs_sync``) and hold +1.3 ps at SS and -10.5 ps at FF. The ECO stage of
commit cea90fe then stopped twice in its setup repair, with and without
buffering moves:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'place12597/Y' and net 'net12596' at grid (215175, 186675): found route
    to 1 pins, expected 4

The resizer builds the tree of a changed net from the incremental global
routes once ``global_route -start_incremental`` has run, and those routes
are not complete on a detailed-routed database. The dry run on R14's
database had not reached such a net. The top's ECO stage then went back to
the shared marker stage with no net to reroute (commit 43a831a), which
passes the routed database on, and the final stage ran from it.

Final database
==============

The final stage's extraction (flow RCX rules) against R14's:

=============================  ============  ===================
Figure                         R14           R15
=============================  ============  ===================
Setup WNS at SS                -105.9 ps     -70.6 ps
Block-root gate enable, SS     -105.9 ps     +20.8 ps
Enable register input, SS      --            -20.2 ps
Hold at SS                     -20.6 ps      +1.3 ps
Hold at FF                     -19.5 ps      -10.5 ps
Read port input hold, SS/FF    -20.6 ps      +68.7/+15.3 ps
Router markers                 115           2
Cells, area                    51,672        55,972, 7,538.6 um2
SLVT share                     0.2%          0.2%
=============================  ============  ===================

Setup misses at 44 endpoints at SS. Eight of them, the worst among them,
start at ``xs_sync``, whose net carries two HB4 cells (130 ps each at SS,
``hold25467`` and ``hold20813``) that no hold check needs. The other 36
start at landing buffer 0's request register and cross the channel to
landing buffers 5 and 7 and bank 5's upper select, at -35.1 ps at worst,
through an OR3x1 of 177 ps behind a BUFx2. Removing or resizing the HB4
cells is the next fix, by an ECO that does not depend on the incremental
global routes, or by keeping the shift pass's hold repair off paths that
functional setup needs.

Sign-off
========

``signoff run -j 12 signoff/xrf_top.toml --record`` on the final database
took 61 minutes and ended in SIGNOFF FAIL with 22 checks passed and five
open; excerpts are in ``excerpts/xrf_top_r15_signoff.txt``. The following
table compares it with R14's run.

=====================  =================================  ====================================
Check                  R14                                R15
=====================  =================================  ====================================
slack, setup SS        -105.9 ps, block-root enable       -69.9 ps, ``xs_sync`` (44 endpoints)
slack, hold SS/TT/FF   -19.7 / -14.8 / -19.5 ps           +0.2 / +12.3 / -10.5 ps
slack, shift hold SS   -113.6 ps, ``scan_in[37]``         -100.8 ps, ``scan_in[35]``
slack, shift removal   -83.2 ps                           +24.4 ps
electrical             76 slew pins (381.5 ps), 2 caps    30 slew pins (536.3 ps), no cap;
                                                          1,165 unbuffered ports
clocks                 port skew 76.8 ps, slew 68.8 ps    port skew 52.3 ps, slew 78.6 ps
routing                115 markers                        2 markers, 1 short
drc                    33 markers in five rules           none (failed on the spent row)
lvs                    2 shorts                           1 short (the routing short)
ir, VDD / VSS          1.615% / 1.467%                    1.635% / 1.774% (limit 1.9%)
power                  127.6 mW                           128.1 mW
=====================  =================================  ====================================

The electrical check's port buffer item lists the 1,160 exchange bus
inputs, which run straight from the top's pins to the tile's, and five scan
inputs. R14's excerpt shows 0 of 13 electrical items passed without this
item's line, so it is not known whether it failed there too. The five scan
inputs are also the shift-mode hold misses: their first flops have no
buffer in front of them, and the global-route stage's shift pass, with a
30 ps port margin, inserted only three buffers, since in its own timing
these paths had slack. The levels check failed because the tile's sign-off
run, which includes the top's bench, predates the RTL change.

The project's own checks on R15's final netlists: the scan shift of the
top's 40 chains passes, the four-state reset simulation passes (66 of 66),
and the reset structure check passes after it learned to follow a
registered gate enable (commit b98d9a8; the damaged copy still fails).
Flat timing (``make flat-timing`` on the sign-off netlists and parasitics,
both corners and modes) fails: setup -59.5 ps at SS into tile 3's
configuration read register, hold -31.8 ps at SS and -25.4 ps at FF into
the tiles' bus capture registers and -11.2 ps at FF out of tile 4, shift
hold -110.9 ps at SS from the scan inputs; the tile-root enables pass
(setup +305.7 ps, hold +180.2 ps at worst). The summed IR drop, the power
runs of the idle and partial loads and the targets script were not run on
R15.

Next
====

- Take the two HB4 cells off ``xs_sync``, and keep the shift pass's hold
  repair from adding delay on paths that functional setup needs.
- Buffer the five scan inputs and give them their hold delay in the flow.
- A timing ECO that does not use the incremental global routes for the
  resizer's estimates.
- Repeat the tile's sign-off run on the changed RTL.
