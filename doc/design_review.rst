.. ===========================================================================
.. design_review.rst -- faults found in the design and their cover
.. ===========================================================================

==========================
Dingo-XRF design review
==========================

The design of Dingo-XRF was examined before any RTL was written. Concrete
cases were worked through it step by step, and its area, pin, track, timing,
clock and power budgets were recomputed. Faults 1 to 10 were found in the
architecture, and faults 11 to 14 in a second round on the resets and the
clock-domain crossing. Findings 15 to 21 came from a reading of the first
full build's sign-off, flat timing and targets runs (section 3). Each fault
changed the design as stated, and no requirement was eased.

1. Faults
=========

The faults are listed in the following table. Bench runs are named by their
``+test`` name, and one run can cover several faults.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An entry with start 0, count 4, stride 1 and row 0 advances its row on
       every hit, and the row is read three cycles later. The words land at
       rows 3, 4, 4 and 4. Words in flight at a sync take the new program's
       rows.
     - serious
     - The winning entry's row, bank and region are registered before the
       entry advances, and the 12 bits travel with the word.
     - ``program``
   * - 2
     - A tile finishes its program and its root gate closes. An exchange
       reset in idle then reaches none of its flops, the masks survive, and
       the next sync lands the old program. At power-up ``tile_live`` is
       unknown, so the gate and the tile stay unknown.
     - serious
     - The synchronized exchange reset forces every gate enable on and is
       held for ``RESET_HOLD`` cycles after its release.
     - ``exch_reset``, four-state reset simulation, bench on the netlists
       from random starts
   * - 3
     - After the first sync every program write gets ERROR until count
       65535. An entry whose last hit lies past 65535 stays live and keeps
       its tile clocked.
     - serious
     - A phase ends when no tile is live or busy and the landing path is
       empty, or at saturation, which retires the live entries and sets
       ``MISSED``. Program writes are taken from the end of a phase to the
       next sync.
     - ``phase``
   * - 4
     - An exchange reset meets a raised request. The fabric side answers
       ERROR, but the exchange side leaves reset, sees the request and
       writes. A fabric reset
       clears the held address while it is sampled, and the write lands in
       the wrong tile. A stale acknowledge completes the first request after
       a short fabric reset with old read data.
     - serious
     - A request is raised only while the synchronized acknowledge is low.
       The held address, data and direction have no reset. After its reset
       the exchange side acts only on a request that it has seen low. The
       outcome of a withdrawn request is specified.
     - ``exch_reset``, ``fab_reset``
   * - 5
     - The 1,128 lane wires and the read, count and configuration buses,
       about 1,300 wires, cross a bank column where only M6 is free, about
       1,130 tracks.
     - serious
     - The banks form a row between two crossbar channels of about 25 um,
       kept under 70% of their horizontal tracks. The die grows to about
       402 x 232 um in the plan, and to 471.744 x 257.04 um as built (run
       R17), with the tiles at their final outline and the input strips.
     - the top's first global-route congestion map in the run records
   * - 6
     - A register added only on the long span from tile 0 to bank 6 makes a
       legal schedule (tile 0 at count *c*, tile 3 at *c*\ +1) meet at bank
       6 in one cycle. The slip cascades into overflow.
     - serious
     - Every tile and bank pair has the same latency, ``LANDING_LATENCY``.
       A stage added for timing goes on every path.
     - ``latency``, ``workload``
   * - 7
     - A multicast word from tile 3 wins bank 5, loses bank 1 and retries
       both. A legal write from tile 0 to bank 5 in between is overwritten,
       and the landed-word counter counts twice.
     - moderate
     - Each word carries a pending bit per target bank. Each granted bank
       is written once, and only the lost bank is retried.
     - ``collision``
   * - 8
     - Four reads are in flight when ``rd<r>_rsp_ready`` falls. One response
       register cannot hold the bank output, which lasts one cycle.
     - moderate
     - A response buffer of ``READ_SLOTS`` entries per port, with
       ``rd<r>_req_ready`` from a registered count of free slots.
     - ``reads``
   * - 9
     - The 1,104 bank inputs, with a 50 ps hold, need about five buffers
       each, and the channel wires of up to 415 um need repeaters. The top
       comes to about 23,000 cells against 17,000.
     - moderate
     - Each bank's clock pin is placed about 60 ps ahead of its write
       registers, so the hold is met without buffers on every pin. The top's
       estimate is raised to about 20,500 and reported against the
       specification's 17,000.
     - cell counts at the first synthesis and after placement, in the run
       records
   * - 10
     - With VDD and VSS bumps alternating, each bump feeds twice the area,
       and the top's mesh alone approaches 2% while a tile's own drop is
       about 0.2%.
     - moderate
     - The limits are split 1.9% to the top and 0.5% to the tile at full
       load, summing to 3% / 1.25. Each bump is fed at the straps under its
       landing pad.
     - the sign-off ir check of each level and the summed drop in
       ``make targets``
   * - 11
     - After a fabric reset the slave can raise a new request while the
       exchange side still holds the acknowledge of the withdrawn one,
       which then completes the new request.
     - serious
     - After a fabric reset the slave keeps its request low and holds the
       next transfer in wait states for longer than the longest
       exchange-side access plus both synchronizer delays, and until the
       synchronized acknowledge is low.
     - ``fab_reset``
   * - 12
     - The asynchronous assertion of a reset drives synchronous resets and
       clock-gate enables directly. Flops reset on different edges, and a
       gate can pass a short pulse that corrupts a bank row.
     - serious
     - Each reset synchronizer is followed by two plain clocked flops, which
       drive every synchronous reset and gate enable.
     - four-state reset simulation, bench on the netlists, structural check
       of the flat netlist
   * - 13
     - A read accepted while its bank is being written has nowhere to wait
       and is lost.
     - serious
     - A request queue per read port, as deep as its response slots.
     - ``reads``
   * - 14
     - The first AHB-Lite access after a fabric reset can be lost with an
       OKAY response.
     - serious
     - ``ahb_hreadyout`` is held low until the internal fabric reset ends.
     - ``fab_reset``

2. Results
==========

The bench runs named above pass on the RTL, in the sign-off tool's bench
check at both levels (commit a786c1d and later). The ``latency`` run gives 8
cycles for every tile and bank pair, and the ``workload`` run 8 bank writes
per cycle with no collision flag. The cell counts of fault 9 are in run
records R01 to R04. The first global route of the top, for fault 5, is in run
record R04: 25 gcells of overflow, and the upper channel at 41% of its
tracks on average but 78% at its worst point, above the 70% of the fix,
because the placer gathers the upper tiles' landing logic in the middle of
the channel. That part of fault 5 is still open.

The four-state reset simulation (``make reset-check``) and the structural
check of fault 12 (``make reset-structure-check``) are written, and pass on
the synthesized and placed netlists of both levels. The simulation runs a
power-up, an exchange reset alone in idle with the gates closed, and a
reset after a program written with unknown data, and finds no control
output and no register with a reset unknown afterwards. The structure check
shows that each synchronizer's first stage feeds only its second, and that
every synchronous reset and every forced gate enable at the top comes from
a settling flop. It also shows the one path by which the early reset of a
read port reaches synchronous logic, which the specification's reset
section now describes. Both fail on damaged copies, and both pass on the routed netlists of run
R18. The tile's gate-level bench runs are in run record R09. The power-grid
runs of both levels and the summed drop of fault 10 are in run record R21:
the tile's drop is 0.339% on VDD and 0.302% on VSS, the top's 1.380% and
1.628%, and the sum at 1.25 times full load 2.149% and 2.413%, within 3%
(estimate, SRAM abstract model).

3. Review of the first full build
=================================

The first full build's landed runs were read for classes of misses and
weaknesses, with no flow run. The findings are listed in the following
table, with the run that covers each and its state in run R29.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, state in R29
   * - 15
     - The 1,160 exchange bus inputs reach the tile pins with no top-level
       cell. Hold misses by 6.8 ps at SS through the tile's timing view and
       by 35.7 ps (SS) and 32.9 ps (FF) in flat timing, so the view reads
       about 29 ps kind.
     - serious
     - An input strip along each outer edge with a port buffer per bus
       input, 22 ps more uncertainty at the tile clock pins for the view's
       missing derate, and the hold delay in the strip.
     - sign-off and flat timing, both modes; the port buffer item passes,
       and hold passes at sign-off (+10.6 ps SS, +3.3 ps FF, run R29) and
       in flat timing (+10.5 ps SS, +3.3 ps FF), after a hold margin on the tile
       scan outputs and the ECO stage's tile clock pass (record R23)
   * - 16
     - 36 pins over the slew limit after the length repair was taken out of
       global route.
     - serious
     - Length repair before global route, the rest in the ECO stage on the
       routed database.
     - sign-off electrical check; slew passes after a 90 um repeater
       limit at the tree stage, and capacitance after wider margins at
       global route (worst 317.4 ps and 20.93 fF, records R28 and R29), pass
   * - 17
     - Clock slew of 104 ps at TT on 14 bank-select register pins.
     - serious
     - Leaf nets split from 30 um in the tree script, and the clock slew
       at TT reported after the tree.
     - sign-off clocks check; clock slew passes (42.0 ps at TT after the
       tree, 28.9 ps at sign-off in R29)
   * - 18
     - The top's VSS drop of 1.928% against its 1.9% share, at a spine
       repeater 7 um from a clock buffer.
     - serious
     - Local grid or density fix at the hot spot.
     - sign-off ir check; 1.381% on VSS in R29 after the M8 and M9 mesh
       took twice as many straps (record R21), pass
   * - 19
     - The partial-load ratio rests on two tiles at full and six at idle
       power. Six tiles at full power would give 71% against 40%.
     - serious
     - Each tile copy's power taken from its own activity.
     - ``make power-workloads`` and ``make targets``; 33.8% measured in
       R29, pass
   * - 20
     - The top's insertion delay is near 800 ps at SS. Every port path pays
       5% of it without common-path credit, and it drives clock power.
     - moderate
     - Reported by register group; made shallower where the other classes
       call for it.
     - ``make clock-groups`` (specification, section 3.3); a shallower tree
       is open
   * - 21
     - The documents give the plan's outline, not the built one.
     - moderate
     - Sizes derived again from the frozen netlist.
     - specification and integration notes, read at the release
