.. ===========================================================================
.. integration.rst -- what Dingo-XRF needs from the chip
.. ===========================================================================

==============================
Dingo-XRF integration notes
==============================

Dingo-XRF is the exchange receive filter and multicast lander of one cluster,
delivered as one hardened block (``xrf_top``) of 471.744 x 257.04 um (run R18)
that holds eight filter tiles and eight landing banks. Its ports and registers
are specified in *Dingo-XRF interface and programming*, and its port budgets
in *Dingo-XRF block specification*, section 6.

1. Clocks and resets
====================

``exch_clk`` (1.0 GHz) comes from the exchange fabric and is the clock of
the exchange buses and ``xs_sync``. ``fab_clk`` (500 MHz) is the clock of the
AHB-Lite interconnect. The block assumes no phase relation between them.

``exch_rst_n`` and ``fab_rst_n`` are active low. Either can be asserted and
released at any time and alone, because each is synchronized inside the
block. Every flop except the synchronizers has a synchronous reset, so each
clock must run while its reset is low and for the release time given in
*Dingo-XRF interface and programming*, section 5. The bank contents are kept
through both resets.

2. AHB-Lite interconnect
========================

The configuration port is a 32-bit AHB-Lite slave that takes word transfers
only, and every OKAY transfer has wait states. The interconnect must return
the slave's ``ahb_hreadyout`` to it on ``ahb_hready``. ``ahb_hburst``,
``ahb_hprot`` and ``ahb_hmastlock`` are ignored.

``fab_rst_n`` is the bus's ``HRESETn``, and it must also reset the AHB-Lite
master and the interconnect. On a bus with other slaves the master must not
address the slave before the fourth ``fab_clk`` edge after ``fab_rst_n``
rises (*Dingo-XRF interface and programming*, section 5.2).

3. Outline and pins
===================

The block is a rectangle with its origin at the lower left corner. Its
floorplan is given in *Dingo-XRF block specification*, section 7, and the
positions below are those of run R18 in block coordinates.

3.1 Pins
--------

Each exchange bus enters at the die edge straight outside its tile, tiles 0
to 3 on the top edge and tiles 4 to 7 on the bottom edge. The signal pins
are placed as in the following table.

======  =====  ==============================================  =====================================
Edge    Layer  Ports                                           Position (um)
======  =====  ==============================================  =====================================
Top     M5     ``xb0_*``                                       x 16.140 to 112.476
Top     M5     ``xb1_*``                                       x 134.508 to 230.844
Top     M5     ``xb2_*``                                       x 252.876 to 349.212
Top     M5     ``xb3_*``                                       x 371.244 to 467.580
Top     M5     ``exch_clk``, ``exch_rst_n``                    x 235.884, 236.892
Bottom  M5     ``xb4_*`` to ``xb7_*``                          x as ``xb0_*`` to ``xb3_*``
Left    M4     ``xs_sync``                                     y 195.324
Left    M4     ``ahb_*``, ``fab_clk``, ``fab_rst_n``           y 194.844 to 147.852
Left    M4     ``rd0_*``                                       y 147.372 to 78.348
Left    M4     ``scan_in``, ``scan_out`` of chains 0 to 7,     y 77.868 to 61.740
               16 to 23 and 39
Right   M4     ``scan_en``, ``test_mode``                      y 195.228, 194.508
Right   M4     ``rd1_*``                                       y 193.788 to 94.284
Right   M4     ``scan_in``, ``scan_out`` of chains 8 to 15     y 93.612 to 61.836
               and 24 to 38
======  =====  ==============================================  =====================================

The 145 pins of each bus run from left to right as bits 0 to 63 of ``data``,
bits 0 to 7 of ``check``, ``valid``, bits 64 to 127 of ``data`` and bits 8 to
15 of ``check``, in ascending bit order and about 0.67 um apart. A pin that
would fall within 0.1 um of one of the spine grid's M5 straps (a pair every
5.4 um from x = 3.0 um) is moved to the nearer clear side, so that its wire
to the buffer clears the strap. Each pin feeds one port buffer in the
block's input strip just inside it. The pins on each
side run from the top down in the order of the table, by name and bit within a
group and chain by chain with the input first among the scan ports. The side pins stay
within the spine's height (60.48 to 196.56 um). The left side has 274 pins
about 0.49 um apart and the right side 190 pins about 0.71 um apart. An M5 pin is 0.024 um wide and 0.192 um deep, and an M4 pin 0.192 um
deep and 0.024 um wide. VDD and VSS are the M9 straps given in section 4.

3.2 Sensor corners
------------------

Each tile gives up a 12 x 12 um corner at its outer left corner to the analog
team's thermal and droop sensor, and the block's input strip leaves the same
width free from the tile to the die edge. This makes four corners along the
block's top edge and four along its bottom edge, each at the left end of its
tile and each reaching the die edge. They hold no cells and no metal on M1 to
M4. The tile may route on M5 and M6 over its part, the block may route on M5
and above over the strip's part, and the block's M7 straps and power mesh run
above both. The block has no ports for the sensors, and their connection is
not part of this block. The corners are given in the following table, and the
LEF gives both parts of each as obstructions of their own.

======  ======  ===================  ===================  ======================
Tile    Edge    x (um)               y (um)               Tile's own corner
======  ======  ===================  ===================  ======================
0       top     2.160 to 14.160      241.728 to 257.040   y 241.728 to 253.728
1       top     120.528 to 132.528   241.728 to 257.040   y 241.728 to 253.728
2       top     238.896 to 250.896   241.728 to 257.040   y 241.728 to 253.728
3       top     357.264 to 369.264   241.728 to 257.040   y 241.728 to 253.728
4       bottom  2.160 to 14.160      0 to 15.240          y 3.240 to 15.240
5       bottom  120.528 to 132.528   0 to 15.240          y 3.240 to 15.240
6       bottom  238.896 to 250.896   0 to 15.240          y 3.240 to 15.240
7       bottom  357.264 to 369.264   0 to 15.240          y 3.240 to 15.240
======  ======  ===================  ===================  ======================

4. Power and bumps
==================

The block takes VDD and VSS from a bump array over its whole area. Its own M8
and M9 mesh lands on the bumps, so the chip's bump map must keep the array
of the following table over the block.

==============  ==============================================================
Item            Value
==============  ==============================================================
Pitch           50 um in both directions
Array           10 columns by 5 rows, 50 bumps, centred on the block
First bump      VDD at x 10.872, y 28.52 um, the lower left bump
Last bump       VSS at x 460.872, y 228.52 um, the upper right bump
Rails           VDD and VSS alternate along the rows and the columns, VDD
                where the column and row numbers add up to an even number
Landing pad     16 um across
Feed points     three points 6 um apart, centred on the bump, along each M9
                strap of its rail wholly under its pad, 225 for each rail
==============  ==============================================================

The M8 and M9 straps are 1.4 um wide, one of each rail every 5 um. Under
each bump column a VDD strap lies 1.25 um left of the bump centre and a VSS
strap 1.25 um right of it, so each pad covers three whole straps of its own
rail. The block's IR
limit assumes that each bump is fed at these points. The block routes
signals up to M7 and power on M8 and M9 over all of its area, so chip
signals are not routed across it.

5. Test
=======

The block has full scan with 40 chains, numbered as in *Dingo-XRF interface
and programming*, section 2.5. The mode pins are set as follows:

- In functional operation ``scan_en`` and ``test_mode`` are held low.
- In scan shift both are high and both clocks run at 100 MHz.

``test_mode`` bypasses the reset synchronizers, so the tester drives the
internal resets from the reset pins. Only these two modes are timed.

6. Hand-off views
=================

``make handoff`` builds the views of the following table for the block, and
the same views of the tile as its abstract. It has built them from the final
databases of run R29, which its manifest names.

===========  ================================================================
View         Content
===========  ================================================================
GDS          final layout
LEF          outline, pins and obstructions
Liberty      timing at the pins, at the sign-off corners
Netlist      final gate-level Verilog
SPEF         parasitics extracted from the final layout
SDC          constraints for the modes func and shift
===========  ================================================================

Power and static IR drop are reported for the block at full load, partial
load and idle, outside the views.

The block's timing on the paths into and out of the banks rests on the
SRAM's typical-only model, so its figures on those paths are estimates.

7. Hand-off files
=================

``make handoff`` writes the views of section 6 for the tile and the block
into one folder, ``handoff`` in the build folder. They are built from the
final databases of both levels and from the files that the flow wrote beside
them, and no stage of the flow is built again. The views are listed in the
following table, where *C* stands for the corner (SS, TT or FF) and *M* for
the mode (func or shift).

=======================  ==========================  ======================================  =========================
View                     File                        Built from                              Note
=======================  ==========================  ======================================  =========================
Tile GDS                 ``xrf_tile.gds``            the flow's stream of the tile, copied
Block GDS                ``xrf_top.gds``             the flow's stream of the block,         tile layout merged, banks
                                                     copied                                  empty
Tile LEF                 ``xrf_tile.lef``            abstract of the tile's final database   sensor corner on M1 to M4
Block LEF                ``xrf_top.lef``             abstract of the block's final database  eight sensor corners on
                                                                                             M1 to M4
Tile Liberty             ``xrf_tile_C.lib``          timing model of the tile's final
                                                     database with its parasitics
Block Liberty            ``xrf_top_C.lib``           timing model of the block's final       estimate
                                                     database with its parasitics, the
                                                     tile's Liberty and the bank model
Netlist                  ``xrf_tile.v``,             the flow's final netlists, copied       taps and fill included
                         ``xrf_top.v``
Netlist with supplies    ``xrf_tile.pg.v``,          the final databases                     supply pins, taps and fill
                         ``xrf_top.pg.v``                                                    included
SPEF                     ``xrf_tile_C.spef``,        the flow's extraction of the final      the same file at every
                         ``xrf_top_C.spef``          database, copied                        corner
SDC                      ``xrf_tile_M_C.sdc``,       the committed constraints of the mode,  reference registers of
                         ``xrf_top_M_C.sdc``         read at the corner and written out      the corner
Manifest                 ``manifest.txt``            the views above                         size, SHA-256 and source
                                                                                             of each view
=======================  ==========================  ======================================  =========================

The block's Liberty takes the tile's Liberty of the same folder, and the
banks' typical-only model at every corner, so its figures on the paths into
and out of the banks are estimates. The manifest marks these three files as
estimates. No other view rests on the bank model.

The Liberty of each corner is written in a session of its own with only that
corner's libraries loaded, because with several corners loaded every view
would take the slow delays. The constraints are read without input drivers,
since the timing model would add the driver's delay to every arc.

The kit has one extraction rule set, so a level has one extraction, which
serves all three corners. Its three SPEF files are copies of the same file.

The SDC files hold the constraints that sign-off reads for each mode, written
out in picoseconds and femtofarads after they were read on the final
database with its parasitics and propagated clocks. Each port delay refers
to the register nearest the mean clock arrival at its corner, which differs
between corners, so each corner has a file of its own. The kit's clock gates
time their clock arc only under a condition on the scan enable. With that
condition the timer clocks no register behind a gate in shift mode, so the
sessions read the sequential libraries without it.

The abstracts obstruct every layer that the level uses over the extent of
its layout.
The sensor corners are added to the obstructions on M1 to M4 as rectangles
of their own, so the LEF gives their exact positions. A check compares them
with the 12 x 12 um corner at the outer left corner of each tile given in
*Dingo-XRF block specification*, section 7.1, and fails on copies of the
abstracts without obstructions on M1 to M4.

The block's GDS holds the tile's own layout in each of the eight tiles. The
cells of the eight banks are empty, because the kit ships the bank without
layout. The power and IR reports of section 6 come from the sign-off runs
and are not part of the folder.
