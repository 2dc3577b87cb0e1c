.. ===========================================================================
.. integration.rst -- what Dingo-XRF needs from the chip
.. ===========================================================================

==============================
Dingo-XRF integration notes
==============================

Dingo-XRF is the exchange receive filter and multicast lander of one
cluster, delivered as one hardened block (``xrf_top``) of about
402 x 232 um that holds eight filter tiles and eight landing banks. Its
ports and registers are specified in *Dingo-XRF interface and programming*,
and its port budgets in *Dingo-XRF block specification*, section 6.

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

3. Power and bumps
==================

The block takes VDD and VSS from a bump array at 50 um pitch over its whole
area, with VDD and VSS alternating. Its own M8 and M9 mesh lands on the bumps,
so the chip's bump map must keep this pitch and alternation over the block.
The block's IR limit assumes that each bump is fed at the M9 straps under
its landing pad. The block routes signals up to M7 and power on M8 and M9
over all of its area, so chip signals are not routed across it.

4. Sensor corners
=================

Each tile gives up a 12 x 12 um corner at its outer left corner to the
analog team's thermal and droop sensor. This makes four corners along the
block's top edge and four along its bottom edge, each at the left end of its
tile. They hold no cells and no metal on M1 to M4. The tile may route on M5
and M6 over them, and the block's M7 straps and power mesh run above. The
block has no ports for the sensors, and their connection is not part of
this block. The LEF gives the exact positions.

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

The Makefile builds the views of the following table for the block, and the
same views of the tile as its abstract. None of them has been built yet.

===========  ================================================================
View         Content
===========  ================================================================
GDS          final layout
LEF          outline, pins and obstructions
Liberty      timing at the pins, at the sign-off corners
Netlist      final gate-level Verilog
SPEF         parasitics extracted from the final layout
SDC          constraints for the modes func and shift
Reports      power and static IR drop at full load, partial load and idle
===========  ================================================================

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
