.. ===========================================================================
.. interface.rst -- ports, registers and behaviour of Dingo-XRF
.. ===========================================================================

=======================================
Dingo-XRF interface and programming
=======================================

Dingo-XRF receives the eight exchange buses of one cluster, keeps the words
that its match program names and writes them into eight landing banks. This
document states what is seen at every port and register of ``xrf_top``. A
testbench that drives and observes only these ports can check every rule
below.

1. Conventions
==============

All exchange-side times are counted in ``exch_clk`` cycles. Cycle *n* is the
interval between rising edges *n* and *n+1*, so a value that an input holds
in cycle *n* is sampled at edge *n+1*. A port handshake transfers at an edge
where valid and ready are both high. Bit 0 is the least significant bit of
every field.

The fixed numbers of the design are given once, in the following table.

============================  =======  ===========================================
Constant                      Value    Meaning
============================  =======  ===========================================
``SYNC_LEAD``                 8        cycles from the sync cycle to count 0
``LANDING_LATENCY``           8        cycles from the bus pins to the bank write
``READ_LATENCY``              4        cycles from an accepted read to its response
``READ_SLOTS``                6        reads outstanding per read port
``ENTRIES``                   31       match entries per tile
``RESET_HOLD``                8        internal exchange reset hold, cycles
``COUNT_MAX``                 65535    last count of a phase
============================  =======  ===========================================

2. Ports
========

2.1 Clocks and resets
---------------------

The block has two clocks, which are asynchronous to each other. Both resets
are active low. They are asserted asynchronously and released through a
synchronizer in their own clock domain.

==============  =====  ======================================================
Port            Dir    Description
==============  =====  ======================================================
``exch_clk``    in     exchange clock, 1.0 ns
``fab_clk``     in     fabric clock for AHB-Lite, 2.0 ns
``exch_rst_n``  in     exchange reset, active low
``fab_rst_n``   in     fabric reset, active low
==============  =====  ======================================================

2.2 Exchange buses
------------------

There are eight buses, *i* = 0 to 7. Bus *i* is snooped by tile *i*. A word
is 128 data bits and 16 check bits, sampled in every cycle with its valid.

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
``xb<i>_data``         in     128    data word
``xb<i>_check``        in     16     check bits, ``[7:0]`` for data ``[63:0]``,
                                     ``[15:8]`` for data ``[127:64]``
``xb<i>_valid``        in     1      the word in this cycle is valid
``xs_sync``            in     1      one-cycle sync pulse, starts a phase
=====================  =====  =====  ============================================

2.3 Read ports
--------------

There are two read ports, *r* = 0 and 1. Port *r* reads the four banks of
region *r*, which are banks 4\ *r* to 4\ *r*\ +3.

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
``rd<r>_req_valid``    in     1      read request
``rd<r>_req_bank``     in     2      bank index within the region
``rd<r>_req_row``      in     8      row
``rd<r>_req_ready``    out    1      the port accepts a request in this cycle
``rd<r>_rsp_valid``    out    1      response valid
``rd<r>_rsp_data``     out    128    read data
``rd<r>_rsp_ready``    in     1      the reader takes the response
=====================  =====  =====  ============================================

2.4 AHB-Lite slave
------------------

The configuration port is an AHB-Lite slave with a 32-bit data bus, clocked
by ``fab_clk``.

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
``ahb_hsel``           in     1      slave select
``ahb_haddr``          in     13     byte address
``ahb_htrans``         in     2      transfer type
``ahb_hwrite``         in     1      write
``ahb_hsize``          in     3      transfer size, only ``010`` (word) is legal
``ahb_hburst``         in     3      ignored
``ahb_hprot``          in     4      ignored
``ahb_hmastlock``      in     1      ignored
``ahb_hready``         in     1      previous transfer complete on the bus
``ahb_hwdata``         in     32     write data
``ahb_hreadyout``      out    1      this slave's ready
``ahb_hresp``          out    1      0 OKAY, 1 ERROR
``ahb_hrdata``         out    32     read data
=====================  =====  =====  ============================================

2.5 Test
--------

The scan ports carry no function in mode ``func``, where ``scan_en`` and
``test_mode`` must be held low. Chains 0 to 31 are the tiles' own (tile *t*
owns chains 4\ *t* to 4\ *t*\ +3), chains 32 to 38 are clocked by
``exch_clk`` and chain 39 by ``fab_clk``. Before scan insertion the
``scan_out`` outputs are low.

=====================  =====  =====  ============================================
Port                   Dir    Width  Description
=====================  =====  =====  ============================================
``scan_en``            in     1      shift enable, also the clock-gate test enable
``test_mode``          in     1      bypasses the reset synchronizers
``scan_in``            in     40     chain inputs
``scan_out``           out    40     chain outputs
=====================  =====  =====  ============================================

3. Exchange phase
=================

3.1 Sync and count
------------------

A sync is a cycle in which ``xs_sync`` is high while the exchange logic is out
of reset. A sync in cycle *s* starts a phase. The word on the buses in cycle
*s* + ``SYNC_LEAD`` has count 0, and each later cycle adds one to the count.
A sync during a phase starts a new phase. The words on the buses before cycle
*s* + ``SYNC_LEAD`` belong to the old phase and are matched against the old
program state, and every word from count 0 on belongs to the new phase.

The phase-active bit (register ``PHASE``) is set from the cycle after a sync.
A phase ends in either of two ways:

- Normal end. No entry of any tile is live, no tile pipeline holds a word and
  the landing path is empty. The bit falls within 16 cycles after the last
  bank write of the phase or 24 cycles after the bus cycle of its last hit,
  whichever is later, and never before that write. A program in which no
  entry is live ends its phase within 24 cycles of the sync.
- Saturation. The word of count ``COUNT_MAX`` is the last word that any
  entry can keep. Every entry that is still live after it is retired, and
  each tile that held such an entry sets its ``MISSED`` flag. The bit then
  falls as for a normal end.

3.2 Match program
-----------------

Each tile holds ``ENTRIES`` match entries of 48 bits. An entry is disabled
while its region mask is zero. The fields are given in the following table.

======  ==========  ==========================================================
Bits    Field       Meaning
======  ==========  ==========================================================
15:0    start       count of the first kept word
27:16   count       number of words kept (0 keeps none)
35:28   stride      spacing of kept words minus one (0 to 255)
43:36   row         bank row of the first kept word
45:44   bank        bank index within a region
47:46   region      region mask; bit 0 region 0, bit 1 region 1
======  ==========  ==========================================================

At the start of a phase every entry whose region mask is not zero and whose
count is not zero becomes live. A live entry with start *a*, count *n*,
stride *d* and row *w* hits the words of counts *a* + *k*\ (*d*\ +1) for *k* =
0 to *n*\ -1, as long as the count does not pass ``COUNT_MAX``. The *k*-th hit
lands its word at row (*w* + *k*) mod 256 of bank (4\ *g* + bank) for each set
bit *g* of the region mask. After its last hit the entry is no longer live.

The landing row, bank and region of a hit are fixed in the cycle of the hit.
A later hit, a new phase or a program write never changes them for a word
already in flight.

Program changes take effect at the next sync. The entries of a phase are the
program as it stood when the phase started.

3.3 Hits and outcomes
---------------------

Each outcome below is fixed; nothing in this list is left to the
implementation.

- Several entries hit in one cycle. All of them advance. The lowest-numbered
  one lands the word, and the tile sets its ``MULTI_HIT`` flag.
- A hit on a cycle whose ``xb<i>_valid`` is low. The entry advances, nothing
  is landed, and the tile sets its ``MISSED`` flag.
- A word with no hit is dropped whatever its valid.
- The tile queue is full when a kept word arrives. The word is dropped, even
  at an edge at which the queue's head leaves it, and the tile sets its
  ``OVERFLOW`` flag. The queue holds 4 words and fills only when the landing
  path has held the tile back (collisions). Behind the queue the landing stage
  holds two words of the tile, and takes a word only when it held fewer than
  two in the cycle before.

3.4 Error correction
--------------------

Each half of a word is protected by its own Hsiao (72,64) SEC-DED code. Code
0 covers data ``[63:0]`` with check ``[7:0]``, and code 1 covers data
``[127:64]`` with check ``[15:8]``. Data bit *j* of a half has the 8-bit
column *h*\ :sub:`j` given below; check bit *i* has column 2\ :sup:`i`. A
sender sets check bit *i* to the XOR of the data bits whose column has bit *i*
set, so that a clean word has syndrome zero. The same matrix serves both
halves.

The columns are listed as hexadecimal bytes, data bit 0 first, eight to a
row. Columns 0 to 55 are every weight-3 byte in increasing order, and columns
56 to 63 are the rotations of ``1F``, so that each syndrome bit covers 26
data bits.

======  ====  ====  ====  ====  ====  ====  ====  ====
Bits    +0    +1    +2    +3    +4    +5    +6    +7
======  ====  ====  ====  ====  ====  ====  ====  ====
0       07    0B    0D    0E    13    15    16    19
8       1A    1C    23    25    26    29    2A    2C
16      31    32    34    38    43    45    46    49
24      4A    4C    51    52    54    58    61    62
32      64    68    70    83    85    86    89    8A
40      8C    91    92    94    98    A1    A2    A4
48      A8    B0    C1    C2    C4    C8    D0    E0
56      1F    3E    7C    F8    F1    E3    C7    8F
======  ====  ====  ====  ====  ====  ====  ====  ====

The syndrome of a half is the XOR of its check bits with the columns of its
set data bits. Each kept word is decoded as follows:

- Syndrome zero in both halves. The word lands as received.
- A syndrome equal to a data column flips that data bit. A syndrome of weight
  one is an error in that check bit, and the data land unchanged. Either is a
  corrected error.
- Any other non-zero syndrome is uncorrectable. The whole word lands as
  received, and the tile sets its ``UNCORRECTABLE`` flag.

A word counts once in ``CORRECTED`` when at least one half was corrected and
neither was uncorrectable, and once in ``UNCORRECTABLE`` when either half was
uncorrectable. Both counters stop at 65535. Only kept words with valid high
are decoded and counted.

3.5 Landing
-----------

A kept word reaches its bank ``LANDING_LATENCY`` cycles after it was on the
bus pins: a word on ``xb<i>_data`` in cycle *T* is written into its bank at
edge *T* + 8, unless a collision has held it back. The latency is the same
for every tile and bank.

The compiler schedules at most one write to a bank in one cycle. When words
from several tiles meet at one bank in the same cycle, the lowest-numbered
tile is written first and the others retry in the following cycles, again
lowest first. The bank's sticky ``COLLISION`` bit is set in every cycle in
which more than one tile asks for it. A multicast word that wins one of its
banks and loses the other is written to the bank it won exactly once, and
only its lost bank is retried. The word leaves the landing stage when both
banks are written. A tile whose landing stage is held stops its queue, and its
later words wait behind it in order.

Each bank has a landed-word counter, which adds one for every write into that
bank and stops at 65535.

3.6 Read ports
--------------

A read port accepts a request in each cycle in which ``rd<r>_req_valid`` and
``rd<r>_req_ready`` are high. ``rd<r>_req_ready`` comes from a register. It is
high while fewer than ``READ_SLOTS`` reads of that port are outstanding, so
that the request and the responses already in flight always have room. A read
is outstanding from its acceptance until its response is taken.

Responses come in request order. ``rd<r>_rsp_valid`` and ``rd<r>_rsp_data``
hold until the response is taken by ``rd<r>_rsp_ready``. A request accepted in
cycle *R* reads its bank at edge *R* + 3 at the earliest. Its response is
valid from cycle *R* + ``READ_LATENCY`` when its bank access is at edge
*R* + 3 and every earlier response of the port has been taken by edge
*R* + 4. A port with responses taken every cycle accepts one read per cycle.

A bank write takes priority over a read of the same bank. A read that meets a
write waits, and the reads behind it on the same port wait in order. A read
returns the data of every write to its row whose bank write edge came before
its own access. A read of a row that has not been written since power-up
returns an undefined value.

The banks are read and written also during a phase. Reads of a bank that is
written in every cycle wait until the writes stop.

4. Configuration
================

4.1 AHB-Lite transfers
----------------------

The slave answers single word transfers. A transfer is taken in its address
phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
``IDLE`` and ``BUSY`` transfers receive a zero-wait OKAY. Bursts are served
as a sequence of single transfers.

Every OKAY transfer has wait states. Its access is carried to ``exch_clk`` by
a four-phase handshake, and ``ahb_hreadyout`` stays low until the result is
back. A read returns its data with ``ahb_hreadyout`` high. An access to a top
register takes about 6 wait states and an access to a tile register about 9.
After a fabric reset the slave passes no access to the exchange side before
the 32nd ``fab_clk`` edge after it leaves reset, so a transfer taken earlier
waits until then (section 5.2).

A transfer ends with the two-cycle ERROR response and has no effect in each
of the following cases:

- ``ahb_hsize`` is not ``010``, or ``ahb_haddr[1:0]`` is not zero;
- a write to a match entry while a phase is active (section 3.1);
- any transfer while the exchange logic is in reset.

A transfer that the exchange reset interrupts also ends with ERROR, and a
write may or may not have taken effect (section 5.1).

A program write in the first cycle after a phase ends is accepted. The
decision is taken on the exchange side in the cycle of the access from the
phase-active bit, which a sync sets from the following cycle. A program write
decided in the cycle of a sync is therefore accepted, and it reaches the tile
before the reload, so it is part of the program of the phase that the sync
starts.

4.2 Register map
----------------

The map covers 8 KB. Words that the tables do not list read as zero, and
writes to them are ignored with an OKAY response. Writes to read-only fields
are ignored.

The tiles occupy the first 4 KB. Tile *t* has its block at byte address
*t* × 0x200, laid out as in the following table.

==================  ===========  ====  ==========================================
Offset              Name         Acc   Contents
==================  ===========  ====  ==========================================
8\ *e*              ENTRY_LO     RW    entry *e* bits 31:0, *e* < ``ENTRIES``
8\ *e* + 4          ENTRY_HI     RW    entry *e* bits 47:32 in ``[15:0]``
0x1E0               FLAGS        W1C   sticky flags, listed below
0x1E4               CORRECTED    RW    corrected words, ``[15:0]``; a write clears
0x1E8               UNCORR       RW    uncorrectable words, ``[15:0]``; a write
                                       clears
0x1EC               ENTRIES      RO    the tile's ``ENTRIES``
==================  ===========  ====  ==========================================

The tile flags are given in the following table. Bits 8 and 9 are read-only
views of the tile's state.

=====  ================  =====================================================
Bit    Name              Set by
=====  ================  =====================================================
0      MULTI_HIT         several entries hit in one cycle
1      MISSED            a hit with valid low, or an entry retired at saturation
2      OVERFLOW          a kept word dropped at a full queue
3      UNCORRECTABLE     a word with an uncorrectable half
8      LIVE              some entry is live, from the bus cycle of count 0 to
                         that of the tile's last hit or saturation (read-only)
9      BUSY              the tile still holds a hit, a kept word until the
                         landing stage takes it from the queue and a missed
                         one until its flag is set (read-only)
=====  ================  =====================================================

The top registers start at 0x1000.

=================  ===========  ====  ===========================================
Address            Name         Acc   Contents
=================  ===========  ====  ===========================================
0x1000             ID           RO    0x58524601
0x1004             PHASE        RO    bit 0 phase active; ``[31:16]`` the count
0x1008             COLLISION    W1C   bit *b*: bank *b* saw a collision
0x1010 + 4\ *b*    LANDED       RW    bank *b* landed words, ``[15:0]``; a write
                                      clears
=================  ===========  ====  ===========================================

``PHASE[31:16]`` is the count of the word on the bus 3 cycles later, and a
sync in cycle *s* restarts it at 0 in cycle *s* + 5. It holds its last value
after the phase ends (65535 after saturation) and reads 0 after an exchange
reset.

An event and a clear of the same register in one cycle leave the event's
effect. A collision in the cycle of a write-one-to-clear of its bit leaves the
bit set, and a word landing in the cycle in which ``LANDED`` is cleared leaves
the counter at 1. The tile flags and counters behave in the same way.

All registers but the program entries clear at an exchange reset. The entry
fields clear only in their region masks, so every entry is disabled after
reset.

5. Resets
=========

5.1 Exchange reset
------------------

The exchange reset passes through a two-flop synchronizer and two more
clocked flops, so that its assertion and its release both reach the logic at
one clock edge. The exchange logic enters reset at the third ``exch_clk`` edge
after the fall of ``exch_rst_n``. It stays in reset for ``RESET_HOLD`` cycles
after the reset has passed those four flops, and so leaves reset at the 12th
edge after the rise of ``exch_rst_n``. The banks keep their contents. While
the logic is in reset:

- ``rd<r>_req_ready`` and ``rd<r>_rsp_valid`` are low and requests are not
  taken. Both fall as soon as ``exch_rst_n`` falls, ahead of the rest of the
  logic, and stay low until the logic leaves reset, however short the pulse
  on ``exch_rst_n``. Reads outstanding at the reset are lost.
- ``xs_sync`` and the buses are ignored. A phase in progress ends, and words
  in flight may or may not be written.
- Every exchange-side register listed in section 4.2 clears, and so do the
  entry masks.
- AHB transfers that reach the exchange side end with ERROR. A write that the
  reset interrupts may or may not have taken effect.

The exchange logic leaves reset in the first cycle in which
``rd<r>_req_ready`` is high again. From that cycle a sync starts a phase and a
read is accepted. The fabric side answers with ERROR until it has seen the
exchange side out of reset, which takes up to 4 more ``fab_clk`` cycles.

5.2 Fabric reset
----------------

The fabric reset passes through a two-flop synchronizer and two more clocked
flops. The fabric logic enters reset at the third ``fab_clk`` edge after the
fall of ``fab_rst_n`` and leaves it at the fourth edge after its rise.
``fab_rst_n`` is the bus's ``HRESETn``, and it must also reset the AHB-Lite
master and the interconnect. While the slave is in reset, and from the fall
of ``fab_rst_n`` on, ``ahb_hreadyout`` is low. The fabric must return
``ahb_hreadyout`` to the slave on ``ahb_hready``. Where ``ahb_hready`` is this
slave's ``ahb_hreadyout``, a transfer started while the slave is in reset
waits in its address phase. On a bus with other slaves the master must not
address the slave before the fourth ``fab_clk`` edge after ``fab_rst_n``
rises. No transfer is taken while the slave is in reset.

A fabric reset ends the transfer in progress. A write withdrawn in this way
may or may not have taken effect. The exchange side finishes the access it has
started, and its result is discarded. After the reset, the slave holds its
first transfer in wait states until every access that was in flight has
finished, so a new transfer is never completed by the handshake of an old one.

The exchange side keeps running through a fabric reset.
