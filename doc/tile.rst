.. ===========================================================================
.. tile.rst -- filter tile partition and its boundary
.. ===========================================================================

==========================
Dingo-XRF filter tile
==========================

The filter tile ``xrf_tile`` is hardened once and placed eight times as
``u_tile0`` to ``u_tile7``. It snoops one exchange bus, holds the match
program, corrects the kept words and hands them to the top through a short
queue. Its ports are the partition's own. Every functional input except the bus
comes from a register of the top, and every functional output comes from a
register of the tile, so the only combinational paths across the boundary are
those from the bus pins to S0.

1. Ports
========

The tile's ports are listed in the following table.

==================  =====  =====  ===============================================
Port                Dir    Width  Description
==================  =====  =====  ===============================================
``exch_clk``        in     1      clock, gated at the pin by the root gate
``exch_rst_n``      in     1      synchronous reset from the top, active low
``clk_en``          in     1      root gate enable, registered at the top
``bus_data``        in     128    bus word, straight from ``xb<i>_data``
``bus_check``       in     16     check bits
``bus_valid``       in     1      bus valid
``phase_start``     in     1      new phase, count 0 on the bus 3 cycles later
``phase_count``     in     16     count of the word on the bus 2 cycles later
``phase_run``       in     1      ``phase_count`` belongs to a running phase
``cfg_valid``       in     1      configuration access
``cfg_write``       in     1      write
``cfg_addr``        in     7      word address within the tile block
``cfg_wdata``       in     32     write data
``cfg_rdata``       out    32     read data, 2 cycles after ``cfg_valid``
``keep_valid``      out    1      kept word at the queue head
``keep_ready``      in     1      the top's landing stage takes it
``keep_data``       out    128    corrected word
``keep_row``        out    8      landing row
``keep_bank``       out    2      bank index within a region
``keep_region``     out    2      region mask
``tile_live``       out    1      some entry is live
``tile_busy``       out    1      S0 to the queue hold a word, or a flag or
                                  counter update is pending
``scan_en``         in     1      shift enable and gate test enable
``test_mode``       in     1      test mode
``scan_in``         in     4      chain inputs
``scan_out``        out    4      chain outputs
==================  =====  =====  ===============================================

2. Timing at the boundary
=========================

The top sends the count ahead of the word so that the tile knows of a hit one
cycle before the word is captured. The relations below are in cycles at the
tile pins:

- ``phase_start`` high in cycle *t*: the word on the bus in cycle *t* + 3 has
  count 0 of a new phase. The tile reloads every entry at edge *t* + 2.
- ``phase_count`` = *c* with ``phase_run`` high in cycle *t*: the word on the
  bus in cycle *t* + 2 has count *c*. ``phase_run`` falls after count
  ``COUNT_MAX``, or at a normal phase end.
- ``phase_run`` falling while an entry is live retires that entry and sets
  ``MISSED``.
- ``cfg_valid`` in cycle *t*: a write takes effect at edge *t* + 2, and a read
  returns ``cfg_rdata`` in cycle *t* + 2. The top holds ``clk_en`` high from
  two cycles before ``cfg_valid`` until ``cfg_rdata`` is taken.
- ``keep_valid`` and ``keep_ready`` transfer a word at an edge where both are
  high. ``keep_ready`` comes from a register of the top.

3. Pipeline
===========

The tile pipeline is given in the following table, for a word on the bus pins
in cycle *T*.

=====  ===========  ===========================================================
Edge   Stage        Work
=====  ===========  ===========================================================
T      M            compare of every entry with the count of the word, hit
                    and landing fields of the lowest hitting entry registered,
                    entry state advanced
T+1    S0           bus registers at the outer-edge pins, loaded on the hit
T+2    S1           two 8-bit syndromes
T+3    S2           single-bit correction, double-error detection
T+4    Q            four-entry queue, registered head on ``keep_*``
=====  ===========  ===========================================================

The top continues with the landing stage T0 at edge *T* + 5, the channel
select at *T* + 6, the bank write registers at *T* + 7 and the bank write at
*T* + 8. A word that enters an empty queue is on ``keep_*`` in cycle *T* + 4.

4. Clock gating
===============

The root gate sits at the clock pin and is enabled by ``clk_en``. Below it, S0
is gated by the hit, S1 and S2 by the valid of the stage before, the queue by
its writes and pops, the entry state by groups of 8 entries (hit, reload or
retire in the group), and the program flops by configuration writes. Every
gate's test enable is ``scan_en``. The top holds ``clk_en`` high during the
exchange reset, so that the synchronous reset reaches every flop.
