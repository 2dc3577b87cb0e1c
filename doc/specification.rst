.. ===========================================================================
.. specification.rst -- structure, timing and floorplan of Dingo-XRF
.. ===========================================================================

================================
Dingo-XRF block specification
================================

Dingo-XRF is the exchange receive filter and multicast lander of one
processor cluster. In each exchange phase every cluster sees the same eight
broadcast buses, each carrying one 128-bit word with 16 SEC-DED check bits
in every cycle. The block corrects each word, keeps the words that the
cluster's compiled match program names and writes them into eight landing
banks at one fixed latency. In the compute phase that follows, the cluster
reads the banks through two read ports. The match program is loaded over
AHB-Lite.

The block is built in ASAP7 at 1.0 GHz as eight placements of one hardened
filter tile (``xrf_tile``) under a block top (``xrf_top``). What is seen at
its ports and registers is specified in *Dingo-XRF interface and
programming*, and the tile boundary in *Dingo-XRF filter tile*.

A figure taken from a run names the run. The floorplan of section 7 is that
of run R18, which later runs keep, and the clock figures of section 3.3 are
those of run R29. A
figure marked *derived* is computed here from the specification's figures
or from those of the named run. A figure marked *estimate* rests on the
SRAM's abstract, typical-only model.

1. Design
=========

The main items of the design are given in the following table.

=======================  ===================================================
Item                     Value
=======================  ===================================================
Levels                   ``xrf_top`` (block), ``xrf_tile`` (hardened)
Tile instances           ``u_tile0`` to ``u_tile3`` above the spine,
                         ``u_tile4`` to ``u_tile7`` below it (MX)
Clocks                   ``exch_clk`` 1.0 ns, ``fab_clk`` 2.0 ns,
                         asynchronous to each other
Resets                   ``exch_rst_n``, ``fab_rst_n``, active low
Landing banks            eight ``fakeram_256x128``, two regions of four
Bank macro               16.72 x 84 um, single port, pins on the left
                         edge on M4
Match entries            ``ENTRIES`` per tile, 31 chosen from 24 to 40
Landing latency          8 cycles from the bus pins to the bank write
Landing rate             eight bank writes per cycle, sustained
Routing layers           tile M1 to M6, top M1 to M7, power on M8 and M9
=======================  ===================================================

Bank *b* belongs to region *b*/4 and has index *b* mod 4 within it. The
landing rate does not depend on the number of match entries.

2. Block structure
==================

2.1 Tile
--------

Each tile snoops one exchange bus. It holds the match program in flops,
keeps a running state for each entry (next hit, words remaining, current
row) and compares the count of each coming word with every entry's next hit.
The top sends the count ahead of the word, so the hit is known one cycle
before the word reaches the tile's pins. The bus input registers (S0) load
only on a hit. The landing row, bank and region of the winning entry are
registered in the cycle of the hit, before the entry advances, and travel
with the word. S1 computes the two syndromes, S2 corrects the word, and a
four-entry queue with a registered head hands the word to the top.

2.2 Top
-------

The units of the top are given in the following table.

=================  ==========================================================
Unit               Work
=================  ==========================================================
Sync and counter   registers ``xs_sync``, starts a phase and counts the
                   exchange cycles, with a registered copy of the count near
                   each tile column
Enables            the block-root gate enable and one tile-root gate enable
                   per tile, each computed a cycle ahead and registered next
                   to its gate
Landing stage T0   a two-entry buffer per tile in the crossbar channel under
                   the tile, with a pending bit per target bank
Crossbar           per bank, a 4-to-1 select in each channel, a 2-to-1 select
                   at the bank and the bank write registers
Banks              eight ``xrf_bank`` wrappers, each enabled only in a cycle
                   with a write or a read
Read ports         one per region at an end of the spine, with a request queue
                   and a response buffer of ``READ_SLOTS`` entries each
Configuration      AHB-Lite slave on ``fab_clk`` and a four-phase crossing to
                   ``exch_clk``
Status             phase bit, sticky flags, error and landed-word counters
=================  ==========================================================

2.3 Data flow
-------------

A word on bus *i* enters tile *i* on its outer long edge and leaves it on the
inner edge with its row, bank and region. T0 under the tile holds it and
sends it toward every bank that its region mask names. The target vectors of
all tiles are broadcast in both channels, and every T0 computes its own
grants by the banks' rule (lowest-numbered tile first), so no grant has to
travel back to T0. The channel select at each bank column picks one of the
four tiles of its channel, and the select at the bank picks one of the two
channels. A granted bank is written once and its pending bit is cleared. The
word leaves T0 when no pending bit is left.

A read request is captured at the end of the spine next to its pins. It waits in
the port's request queue while its bank is written, reads the bank, and
returns through the response buffer at the same end. Region 0 is read at the
left end and region 1 at the right end.

3. Clocks and modes
===================

3.1 Clocks
----------

The clocks are given in the following table.

=============  =======  ===================================================
Clock          Period   Domain
=============  =======  ===================================================
``exch_clk``   1.0 ns   tiles, counter, crossbar, banks, read ports and the
                        exchange side of the configuration crossing
``fab_clk``    2.0 ns   AHB-Lite slave and the fabric side of the crossing
=============  =======  ===================================================

The exchange fabric sets ``exch_clk``. The two clocks have no phase
relation and meet only in the configuration crossing, which also carries the
exchange side's reset state to the fabric side. The request, the
acknowledge and the reset state pass through ``xrf_sync_2ff``, and the held
address, data and direction are sampled only under the synchronized
request.

3.2 Modes
---------

The block is timed in the two modes of the following table.

=========  ============  ============  ===========  =============
Mode       ``exch_clk``  ``fab_clk``   ``scan_en``  ``test_mode``
=========  ============  ============  ===========  =============
func       1.0 ns        2.0 ns        0            0
shift      10 ns         10 ns         1            1
=========  ============  ============  ===========  =============

In func the constraints hold ``scan_en`` and ``test_mode`` at 0 by case
analysis. The scan outputs carry no function in that mode and are declared
false paths there, with that reason written beside the exception.

3.3 Clock structure
-------------------

The ``exch_clk`` pin sits on the top edge between tiles 1 and 2, and the
tree starts at the block-root gate at the top of the spine below it. This
gate feeds every register except an always-on group, which holds the sync
register, the counter start, the enable registers, the read request capture
and the receive side of the configuration crossing. Each tile has its root
gate right at its clock pin, enabled by ``clk_en``. Below the root gates,
every pipeline stage and every group of 8 match entries has its own gate.
Every gate is an ``xrf_clock_gate`` and takes ``scan_en`` as its test
enable.

The block-root gate is open while the exchange reset is asserted or held,
while a phase is pending or active, while a read port has requests
outstanding and while the receive side of the crossing is busy. Its enable
register takes the value that these terms will have after the next edge, so
the gate passes the same edges as an enable decoded from the registers
themselves would, with one exception. The read ports' term leaves out a
response taken in the same cycle, so that the response ready inputs stay
off the register's path, and the gate passes one more edge after the last
response of a burst. The register is clocked by the balanced tree and
placed beside the gate, so its path to the gate is one clock-to-output and
a short wire, within the period less the depth of the tree below the gate.

The tile-root enable of each tile is computed one cycle ahead from the
counter state, the tile's ``tile_live`` and ``tile_busy`` and any pending
configuration access. It is registered next to the tile's clock pin, and
its timing is given in section 5.3.

The top-level tree drives the clock pin of each tile early by the insertion
delay of the tile, so the registers of both levels are clocked at one mean
arrival. Below the block-root gate, a trunk buffer feeds one buffer in each
eighth of the spine, and each of those feeds a tap in the upper and one in
the lower channel, which keeps the tree below the gate shallow for the
gate's enable path. Every branch that starts at a clock gate, a register
tree root or a tap is padded with delay buffers to the latest branch's mean
arrival, and each tile clock pin comes the tile's mean insertion delay plus
30 ps ahead of it. The bank clock pins are taken off the tree while it is
built. Each then gets a buffer of its own at the pin, fed from the tree net
below the block-root gate that puts the pin about 60 ps ahead of the bank's
write registers, as given in section 5.4.

The clock arrival of run R29 by register group is given in the following
table, in ps. Each figure is the arrival of the active edge at a clock pin,
midway between its early and late arrival with the derates of the
constraints, and the skew is the latest less the earliest arrival of the
group. A register counts in every group whose name pattern it matches, and
in *other* of its clock if it matches none. The bank clock pins load the
tree through the banks' typical-only model, so their row is an estimate.

==========================  ========  =====  =======  =======  =======  =======  =======  =======  =======  =======
Group                       Clock     Pins   SS min   SS mean  SS max   SS skew  FF min   FF mean  FF max   FF skew
==========================  ========  =====  =======  =======  =======  =======  =======  =======  =======  =======
always-on                   exch_clk     47    827.3    844.4    905.7     78.4    529.7    553.0    596.8     67.1
bank-writes                 exch_clk   1112    827.2    850.8    886.9     59.6    541.3    562.8    599.1     57.8
landing                     exch_clk   2408    799.7    841.2    877.7     78.0    514.6    546.2    577.7     63.1
read-ports                  exch_clk   1728    815.4    842.2    887.0     71.6    529.6    562.8    599.2     69.6
receive                     exch_clk     84    807.7    825.0    851.4     43.6    488.7    498.2    543.6     54.8
status                      exch_clk    136    846.8    856.1    877.0     30.2    569.2    575.6    579.2     10.0
other                       exch_clk   2409    812.8    864.3    906.2     93.4    520.1    562.6    596.9     76.8
other                       fab_clk     109     87.2    133.5    147.5     60.3     51.9     77.7     85.9     34.0
tile clock pins             exch_clk      8    539.7    554.2    564.6     24.9    322.3    339.5    351.8     29.5
bank clock pins (estimate)  exch_clk      8    768.7    795.0    810.9     42.2    504.9    525.9    545.0     40.1
==========================  ========  =====  =======  =======  =======  =======  =======  =======  =======  =======

The tree stage pads every leaf to one target with delay buffers, from
estimated wires. Routing moves the gated trunk against the padded leaves,
since the trunk's long nets route with detours that the estimate does not
see, so the spread of a run's groups and its mean follow its routing: R18's
groups spread over 85 to 148 ps at SS and missed the port skew, while R24's
port registers lie within 50 ps of the mean at every corner. The free
leaves, which have no clock gate and no trunk buffer above them (the read
ports' capture registers among them), take about 20 delay buffers each, so
the corners part them most from the mean. They are padded with SLVT delay
buffers, whose chain keeps about the same share of its SS delay at FF as
the trunk's paths do, and balanced at SS and FF alike to 13 ps after the
mean of all registers, an allowance for the trunk's extra delay after
routing, which was 26 to 28 ps in run R27 and within 10 ps of nothing in
R28's first route. Padded with LVT buffers at SS alone, the capture
registers came 59.0 ps ahead of the mean at FF in run R27 and missed the
port skew; aimed 26 ps late, the latest came 47.0 ps after it at SS in
R28's first route, and aimed 13 ps late, 35.6 ps after it in the second
(run record R28). The same movement put three tiles'
clock pins up to 30 ps late against the bus inputs' reference in run R23,
and the ECO stage now swaps each tile pin's delay chain faster until hold
into the tile is met. For the same reason, an endpoint that still misses
hold after the ECO stage's data-path swaps has its capture clock made
earlier by threshold swaps on its clock path, where the registers below
keep their setup and hold margins (run record R29). Balancing the leaves
again on the global route's estimate would remove the dependence on
routing (run record R23). The
insertion delay of about 860 ps at SS is set by the latest branch, to which
every other leaf is padded. The bus inputs meet timing with this depth, and
a shallower tree is open.

The groups are those of the flow's tree stage. The always-on group holds the
sync and counter, the exchange reset hold and the tile reset registers of
the tile links. The other named groups hold the bank write registers, the
landing stages, the read ports, the receive side of the configuration
crossing and the status registers. ``make clock-groups`` writes the table
from the top's final netlist and extraction.

4. Resets
=========

Each clock domain has its own reset, and a reset of one domain leaves the
other running. Each reset pin drives an ``xrf_reset_sync``, which asserts
asynchronously and releases after two edges of its clock. Two plain clocked
flops follow each synchronizer and drive every synchronous reset and every
forced gate enable of that domain. This keeps the asynchronous assertion
away from the synchronous logic, so every flop resets on the same edge and
no gate can pass a short pulse to a bank. The internal reset is asserted at
the second edge after the pin falls (the exchange hold register one edge
later), and synchronously reset registers clear at the edge after that. The
bank contents are kept through both resets.

The early reset, the synchronizer's second stage, is the one signal that
bypasses the settling flops. It drops the read ports' ``rd<r>_req_ready`` and
``rd<r>_rsp_valid`` and the slave's ``ahb_hreadyout`` at the fall of the pin,
and rises again at the second edge after the pin rises. For a pulse that
covers fewer than two edges, that is before the internal reset has asserted.
Each of these outputs is therefore also gated with the second settling flop,
which falls at the second edge after the pin falls, while the early reset is
still low, and rises two edges after the early reset, no earlier than the edge
at which the internal reset clears the registers behind the ports.
``rd<r>_req_ready`` is gated with the exchange hold register as well. The
outputs stay low from the fall of the pin until the logic leaves reset, for a
pulse of any width. Through the handshakes the early reset reaches the D
inputs of the ports' registers, so one of them can go metastable at the
assertion. No handshake completes while the outputs are low, and every such
register is cleared by the internal reset before they rise again.

The two resets are compared in the following table.

===============  ============  ===========  =============================
Reset            Synchronizer  Extra hold   Internal reset ends
===============  ============  ===========  =============================
``exch_rst_n``   2 edges       2 flops, 8   12 ``exch_clk`` edges after
                               cycles       the rise
``fab_rst_n``    2 edges       2 flops      4 ``fab_clk`` edges after
                                            the rise
===============  ============  ===========  =============================

4.1 Exchange reset
------------------

The internal exchange reset forces on every clock gate in front of a
register with a reset (the block root, the tile roots and the gates of the
state, count and flag registers), so the synchronous resets reach every
such flop even in idle. Gates in front of data registers without a reset
(the tile's capture, syndrome and correction stages, the queue slots, the
program entry fields and the configuration read data) keep their own
enables. The four-state reset simulation finds no register with a reset
left unknown after the reset, in idle or after a power-up. It is held for ``RESET_HOLD`` cycles after the flops
release it, so that the enable registers, the tiles and the fabric side all
see it. The fabric side keeps running. It sees the exchange side's reset
state through a synchronizer and answers every access to the exchange side
with ERROR until it has seen the exchange side out of reset.

4.2 Fabric reset
----------------

A fabric reset returns the AHB-Lite slave to idle and withdraws the request
in flight. The exchange side finishes an access that it has started, and
its result is discarded. ``ahb_hreadyout`` is held low until the internal
fabric reset ends, so no transfer is taken while the slave is in reset.

After a fabric reset the slave keeps its request low. It holds the next
transfer in wait states for longer than the longest exchange-side access
plus both synchronizer delays, and until its synchronized acknowledge is
low. An acknowledge left over from the withdrawn access can therefore never
complete the new one.

4.3 Configuration crossing
--------------------------

The crossing is a four-phase request and acknowledge with a held address,
data and direction. It is safe for a reset of either side alone because of
three rules:

- The fabric side raises a request only while its synchronized acknowledge
  is low.
- The held address, data and direction have no reset, so they never change
  while the exchange side may sample them.
- After its own reset the exchange side acts on a request only after it has
  seen the request low.

The behaviour at the ports during and after each reset is specified in
*Dingo-XRF interface and programming*, section 5.

5. Timing plan
==============

5.1 Landing latency
-------------------

The compiler assumes at most 12 cycles from a word at a tile's bus pins to
its last bank write. The design reaches the bank in 8, as the following
table shows for a word on the bus pins in cycle *T*.

=======  ========================  ===================================
Edge     Stage                     Place
=======  ========================  ===================================
T+1      S0 bus registers          tile, first rows at the outer edge
T+2      S1 syndromes              tile
T+3      S2 correction             tile
T+4      queue head                tile, at the inner edge
T+5      T0 landing stage          crossbar channel under the tile
T+6      channel select            crossbar channel at the bank column
T+7      bank write registers      logic column between two banks
T+8      bank write                bank
=======  ========================  ===================================

This leaves 4 cycles for stages that placed timing may call for (derived).
Every path from a tile to a bank has the same latency. A stage added for
timing goes on every path at the same point and raises the latency of all of
them, because a difference between paths would turn a legal schedule into a
collision.

5.2 Bus pins to S0
------------------

The exchange buses arrive 550 ps after the clock at the block pins. With the
30 ps setup uncertainty, 420 ps remain from the block pins and 370 ps from
the tile pins at their budget of 600 ps, each less the setup of S0
(derived). S0 is therefore placed in the first rows along the outer edge of
the tile, next to the bus pins.

5.3 Tile-root gate enable
-------------------------

The enable register is clocked at the mean arrival, after the full insertion
delay of the top. The root gate sits at the clock pin of the tile, which the
top drives early by the insertion delay of the tile, so the gate sees almost
none of that delay. The path from the register to the gate therefore has one
period less the insertion delay of the tile, less the setup of the gate and
the uncertainty. The register sits next to the clock pin, so the path is a
short wire. The flat timing script reports this path across both levels,
because neither level's own timing sees both of its ends.

5.4 Crossbar and bank inputs
----------------------------

T0 under tile *k* reaches the select at bank column *j* over up to about
370 um along its channel. The channel select is registered there, and the
next cycle covers the 40 um down into the logic column to the bank
write registers (derived from the floorplan in section 7). Each span has a
full cycle.

Each bank's clock pin is placed about 60 ps ahead of its write registers.
The registers then launch new data about 60 ps after the bank edge, which
covers the 50 ps hold time of the bank (estimate) and the 8 ps hold
uncertainty on all 138 inputs without hold buffers on every pin. A bank
clock that arrived later than its registers would do the opposite, so the
offset must keep this sign. The write path gives up the 60 ps and keeps
860 ps for the clock-to-output of the registers and the wire, after the
bank's 50 ps setup and the uncertainty (derived, estimate). It can spare them
because the registers sit next to the bank.

5.5 Read path
-------------

The request and response registers sit at the ends of the spine next to
their pins. The clock-to-output of the bank is 218 ps in its typical-only
model and is taken as 240 ps with the 10% derate of a typical-only view
(estimate). The read path gains the 60 ps of the early bank clock, so 790 ps
remain for the bank select, the wire to the end of the spine and the setup
of the response register (derived, estimate). The farthest bank of a region
is about 150 um from its end of the spine (derived).

6. Port budgets
===============

6.1 Top
-------

The top's port budgets are the specification's. They are counted from the
mean clock arrival at the registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. The budgets are given
in the following table.

=============  ===================================  ========  ======  ======
Interface      Ports                                Clock     Input   Output
=============  ===================================  ========  ======  ======
Exchange bus   ``xb<i>_data``, ``xb<i>_check``,     exch_clk  550 ps
               ``xb<i>_valid``
Sync           ``xs_sync``                          exch_clk  500 ps
Read request   ``rd<r>_req_valid``,                 exch_clk  400 ps  450 ps
               ``rd<r>_req_bank``,
               ``rd<r>_req_row`` in,
               ``rd<r>_req_ready`` out
Read response  ``rd<r>_rsp_valid``,                 exch_clk  400 ps  450 ps
               ``rd<r>_rsp_data`` out,
               ``rd<r>_rsp_ready`` in
AHB-Lite       ``ahb_*``                            fab_clk   900 ps  900 ps
Shift mode     every port                           both      2.0 ns  2.0 ns
=============  ===================================  ========  ======  ======

The output figures are output delays, the time that the outside needs after
the pin.

6.2 Tile
--------

The budgets of the tile are derived from those of the top and are counted
from the same mean clock arrival. They are given in the following table.

============  ================================  =============================
Group         Ports                             Budget
============  ================================  =============================
Bus inputs    ``bus_data``, ``bus_check``,      arrive 600 ps after the clock
              ``bus_valid``
Other inputs  every other input                 arrive 300 ps after the clock
Outputs       every output                      valid 400 ps after the clock
Shift mode    every port                        2.0 ns in and out
============  ================================  =============================

The figures are derived as follows:

- Bus inputs. They take the top's 550 ps plus at most 50 ps of top-level
  wire from the die edge to the tile's outer edge.
- Other inputs. Each comes from a top register next to the tile. Its
  clock-to-output is about 60 ps at SS, and the rest covers the wire. The
  top drives the clock pin of the tile early by its insertion delay, so the
  registers of both levels meet at one mean.
- Outputs. An output valid at 400 ps leaves the top 600 ps, less setup and
  uncertainty, to reach the landing register in the channel under the tile.
  In the constraints of the tile this is an output delay of 600 ps.
- Shift mode. At a 10 ns period the top-level scan wiring is short against
  the budget, so the top's figures are kept.

7. Floorplan
============

7.1 Tile
--------

The tile is a 2:1 rectangle whose outline is set from the cell area of the
frozen netlist at the starting utilization of 58%. Its core lies 1.08 um
inside the outline, and its placeable core is the core less the part of the
sensor corner inside it. With a cell area *A*, an aspect of 2, a margin *m*
and a corner *s*, the height *h* solves
(2\ *h* - 2\ *m*)(*h* - 2\ *m*) - (*s* - *m*)\ :sup:`2` = *A* / 0.58. The
core height is then rounded up to whole rows and the core width to whole
sites. The tile of run R16, which run R18 rebuilt to the same figures, is given in the
following table.

===========================  ================================================
Item                         Value
===========================  ================================================
Frozen netlist               22,323 cells, 3,353.1 um² of cell area
Placeable core at 58%        5,781.3 um², *h* = 55.94 um (derived)
Core                         110.16 x 54.00 um, 200 rows (derived)
Outline                      112.32 x 56.16 um, 6,307.89 um² (derived)
Placeable core as built      5,829.4 um², 57.5% taken by the cells (derived)
Goal                         at most 6,400 um²
===========================  ================================================

A 12 x 12 um sensor corner at the outer left corner of the tile is kept for
the analog team's thermal and droop sensor. It has a placement blockage and
a routing blockage on M1 to M4, and the rows start at its right side, so
the rails stop there.

The tile pins are placed on M5 as in the following table.

===========  ================================================================
Edge         Pins
===========  ================================================================
Outer long   bits 0 to 63 of ``bus_data``, bits 0 to 7 of ``bus_check``,
             ``bus_valid``, bits 64 to 127 of ``bus_data`` and bits 8 to 15
             of ``bus_check``, from left to right in ascending bit order
Inner long   the two halves of ``keep_data`` under the halves of the bus,
             and between them ``exch_clk`` at the middle, the configuration,
             phase, ``clk_en`` and ``exch_rst_n`` pins to its left and
             ``cfg_rdata``, the other ``keep_*`` pins, ``tile_live``,
             ``tile_busy`` and the scan ports to its right
Power        M6 stripes over the whole tile
===========  ================================================================

The 145 bus pins are spread evenly from 2 um right of the sensor corner to
2 um from the right end, 96.32 um, about 0.67 um apart (derived).

7.2 Spine
---------

The top is a spine with four tiles above it and four mirrored below it. The
spine is a row of banks between two crossbar channels. The banks stand
upright in four columns, one under each tile column. Each column holds two
banks facing each other (MY and R0) with their pins toward a logic column
between them, and column *j* holds banks 2\ *j* and 2\ *j*\ +1. Columns 0
and 1 hold region 0 and columns 2 and 3 region 1. The read ports sit at the
ends of the spine, region 0 at the left and region 1 at the right.

The upper channel carries the T0 buffers and word lanes of tiles 0 to 3, and
the lower channel those of tiles 4 to 7. The channel height is derived from
the track count as follows:

- Each channel carries 4 x 141 = 564 lane wires plus the count,
  configuration, target and status buses, about 700 wires in all.
- M2 gives half of the six tracks of each 0.27 um row that are clear of the
  rail, M4 a track every 0.048 um, and M6 a track every 0.064 um less the
  0.704 um of supply straps in every 5.4 um. This makes 45.5 horizontal
  tracks per um (derived).
- 700 wires on at most 60% of these tracks need 25.6 um, which is rounded
  up to the 2.16 um grid of the spine.

The channels are 25.92 um high, which puts 59% of their tracks to use
(derived).

The logic column width is derived in the same way:

- Each logic column takes the 138 write inputs of its two banks from both
  channels, 2 x 138 x 2 = 552 wires.
- M3 gives half of its tracks at a 0.036 um pitch, M5 a track every
  0.048 um less 0.336 um of straps in every 5.4 um, and M7 a track every
  0.064 um less 1.216 um of straps in every 10.8 um. This makes 47.3
  upright tracks per um (derived).
- The write registers and selects sit in the column, so the wires take at
  most half of its tracks. They need 23.3 um, which is rounded up to the
  0.432 um grid of the tiles.

The logic columns are 23.76 um wide, which puts 49% of their tracks to use
(derived). The banks sit on a 0.054 um grid, so the columns come out
23.78 um wide between the banks.

The bank row is the 84 um of the banks rounded up to 84.24 um on the 2.16 um
grid, so the spine is 2 x 25.92 + 84.24 = 136.08 um high (derived). No M5 is
drawn within 0.096 um of a bank's pin edge, where a via dropped by a passing
net would come too close to the bank's obstruction. The bank pins are reached
on M4 and from M3.

7.3 Input strips and die
------------------------

An input strip of top-level rows lies between each outer die edge and its
tile row. Each bus input drives one port buffer (``BUFx2_ASAP7_75t_R``) in
the strip's outer row, under its port and in bit order, and the buffer
drives the tile pin. A port that would fall within 0.1 um of one of the
spine grid's M5 straps is moved to the nearer clear side, with its buffer,
since its wire down to the buffer could not clear the strap (run R17). The hold cells that the bus inputs need are placed in
the strip beside the buffers. The strip is sized for a port buffer and two
hold cells (``HB4xp67_ASAP7_75t_R``) a bus input, 1.026 um of row, on half
of the rows along the 100.32 um of a tile less its sensor corner. The 145
bus inputs of a tile then need 3 rows of 0.27 um, which the 2.16 um grid
rounds up to a strip of 2.16 um (derived). The row at the die edge is left
out, since its outer rail would lie half outside the die, so each strip
holds 7 rows. The two strips hold 1,160 port buffers.

The tiles are 6.048 um apart, against the specification's limit of 12 um.
This is the 6 um of the floorplan rounded up to the 0.432 um grid, which
keeps the tiles' bus pins on the top's M5 tracks. Tile column *j* starts at
2.16 + 118.368\ *j* um in both tile rows, so the die is
2 x 2.16 + 4 x 112.32 + 3 x 6.048 = 471.744 um wide (derived). The heights
of the die are given in the following table, from the bottom edge.

========================  =====================  ==========
Part                      Span (um)              Height (um)
========================  =====================  ==========
Lower input strip         0 to 2.16              2.16
Edge                      2.16 to 3.24           1.08
Tiles 4 to 7 (MX)         3.24 to 59.40          56.16
Clearance                 59.40 to 60.48         1.08
Spine                     60.48 to 196.56        136.08
Clearance                 196.56 to 197.568      1.008
Tiles 0 to 3 (R0)         197.568 to 253.728     56.16
Edge                      253.728 to 254.88      1.152
Upper input strip         254.88 to 257.04       2.16
========================  =====================  ==========

The spine starts at least 0.5 um above the lower tiles on the 2.16 um grid,
the upper tiles sit at least 1 um above the spine on the 0.048 um grid, and
the die height is rounded up to whole rows of 0.27 um.

The die is 471.744 x 257.04 um, 121,257 um², which is 96.2% of the goal of
at most 126,000 um² (derived). The goal is the same build-up with the
channels between tiles at their limit of 12 um, 489.60 x 257.04 um or
125,847 um².

The strip leaves the 12 um width of each tile's sensor corner free from the
tile to the die edge, with no rows, a placement blockage and obstructions on
M1 to M4, so each corner meets the block edge. With its column a corner keeps
12 x 15.24 um free at the bottom edge and 12 x 15.312 um at the top edge
(derived). The positions are given in *Dingo-XRF integration notes*, section
3.2.

7.4 Bumps
---------

The block is covered by a bump array at 50 um pitch, centred on the die, with
VDD and VSS alternating along the rows and the columns. With landing pads of
16 um, 9 pitches fit across the die and 4 up it, so the array has 10 columns
and 5 rows, 50 bumps of which 25 are VDD and 25 VSS (derived). The nearest
bumps of the same rail are about 71 um apart on the diagonal (derived). Each
bump column has a VDD strap of the M9 mesh 1.25 um left of the bump centre
and a VSS strap 1.25 um right of it, and the straps of each rail repeat every
5 um, so each pad covers three whole straps of its own rail. The
bump positions are given in *Dingo-XRF integration notes*, section 4.

8. Power
========

8.1 Clock gating and bank enables
---------------------------------

Clock gating sits at the block root, at each tile root and at each stage, as
given in section 3.3. A tile with no live entry, an empty pipeline and no
pending configuration access has its root gate closed. A bank is enabled
only in a cycle in which it is written or read. For IR analysis each bank is
taken at 4 mW, as if enabled in every cycle.

8.2 Workloads
-------------

Power is measured on the three workloads of the following table, with the
activity of the named bench run.

=============  ====================================================  ==========
Workload       Definition                                            Bench run
=============  ====================================================  ==========
Full load      all eight buses kept every cycle, every bank          workload
               written every cycle
Partial load   two buses kept, without multicast                     partial
Idle           compute phase with no reads                           idle
=============  ====================================================  ==========

The power of each workload in run R29, measured at TT with extracted
parasitics and each part's own activity, is given in the following table.
The banks are counted apart, at their Liberty power alone, since their
model is typical-only (estimate).

=============  ==========  =========  ===========  ==========
Workload       Block (mW)  Of full    Tiles (mW)   Banks (mW)
=============  ==========  =========  ===========  ==========
Full load      80.95       100%       37.81        22.55
Partial load   27.36       33.8%      10.67        22.55
Idle           3.30        4.1%       0.22         1.03
=============  ==========  =========  ===========  ==========

8.3 Power grid and IR drop
--------------------------

The tile's grid runs from M1 to M6, and its power pins are M6 stripes. The
top has a grid of its own from M1 to M6 in the spine and the input strips.
It adds M7 straps over the whole die, which land on the tile stripes and on
that grid, and an M8 and M9 mesh fed from the bumps, in which each rail has
one 1.4 um strap every 5 um on each layer. The deck allows M8 and M9 straps
of at most 2 um, so the mesh takes its metal in more straps rather than
wider ones. With one 1.6 um strap every 10 um, VSS dropped 2.139% at full
load in run R18 against the top's 1.9% share. The IR analysis feeds each
bump at three points along each M9 strap of its rail wholly under its
landing pad, not at one point.

The top's M5 straps do not stand on the M3 track grid, so the M3 pads of a
via stack from an M2 rail to a strap close the neighbouring tracks. Where
detailed routing leaves a spacing marker between a signal wire and such a
pad, the top's ECO stage takes that stack out at its rail-to-strap
crossing; the rail and the strap keep their other crossings. Run R26 took
out one VSS stack, at (208.392, 187.380) um, and its drops equal R25's.
The routes of runs R27 to R29 left no such marker, and their grids are
whole.

The static drops of the two levels add, and the limit holds at 1.25 times
full-load power, so the two levels share 3% / 1.25 = 2.4% at full load
(derived). The top's mesh carries the whole block's current over thin M8 and
M9, while each tile's grid carries only its own, so the top takes the larger
share. The split is given in the following table.

=============  ================================
Level          Static IR limit at full load
=============  ================================
``xrf_top``    1.9%
``xrf_tile``   0.5%
=============  ================================

9. Test
=======

The block has full scan. Scan replaces every flop except the reset
synchronizers. Every other flop has a synchronous reset, because no ASAP7
scan flop has an asynchronous one. Each tile has four chains of balanced
length. The top's chains never mix clock domains and never cross a partition
boundary, and the tile chains are brought out to top ports. The chains are
numbered as in *Dingo-XRF interface and programming*, section 2.5.

``scan_en`` drives the test enable of every clock gate, and ``test_mode``
bypasses the reset synchronizers. The project's own scripts simulate a scan
shift through every chain and check, in a four-state simulation, that no
control output is unknown after reset.

10. Size estimate
=================

The estimate in the following table sets the first floorplan.

=====  ==========================================================  ======
Level  Unit                                                        Cells
=====  ==========================================================  ======
Tile   match program and entry state (32 x 84 flops, compare and   11,000
       advance)
Tile   ECC, queue, configuration readback and status               6,500
Tile   clock tree, repair and hold buffers                         4,500
Tile   total                                                       22,000
Top    landing, crossbar and bank registers                        10,000
Top    read ports, counter, AHB-Lite slave, crossing and status    4,500
Top    clock tree, channel repeaters, repair and hold buffers      6,000
Top    total                                                       20,500
=====  ==========================================================  ======

The specification estimates 22,000 cells per tile and 17,000 at the top. The
top is expected at about 20,500, mostly because of the repeaters on the
channel wires. The specification's figure stays the reference, and the
measured count is reported against it. With eight tiles the block comes to
about 196,500 placed cells against the specification's 193,000, and 42,500
unique cells against 39,000 (derived).

The match entries move the size most, at about 700 placed cells an entry.
``ENTRIES`` was planned at 32 and is set to 31, the value within 24 to 40
whose placed tile comes nearest 22,000 cells (22,034 against 22,442 at 32).
The counts at each value and the reason are recorded in the run records.

11. Sign-off targets
====================

The block and the tile sign off to the targets of the following table.

======================  ==========================================  ======
Target                  Limit                                       Level
======================  ==========================================  ======
Setup                   SS, 0.63 V, 100 C, 5% OCV                   both
Hold                    SS and FF, 5% OCV                           both
Clock uncertainty       30 ps setup, 8 ps hold                      both
Typical-only views      derated by 10%                              top
SLVT cells              at most 32% of cells, LVT free              both
Starting utilization    58%                                         tile
Channels between tiles  at most 12 um                               top
Static IR drop          at most 3% per rail at 1.25 times           summed
                        full-load power
Idle power              at most 15% of full-load standard-cell      top
                        power
Partial-load power      at most 40% of full-load standard-cell      top
                        power
Landing rate            eight bank writes per cycle, sustained      top
Landing latency         at most 12 cycles, bus pins to last bank    top
                        write
======================  ==========================================  ======

Timing is closed with scan flops and clock gates in place, in both modes.
The IR limit of each level is given in section 8.3. The idle and
partial-load ratios hold on the final netlist. The landing rate and latency
are measured by the bench runs workload and latency.
