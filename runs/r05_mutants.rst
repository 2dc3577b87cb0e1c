.. ===========================================================================
.. r05_mutants.rst -- mutant checks at both levels
.. ===========================================================================

=====================
R05 Mutant checks
=====================

``signoff run signoff/NAME.toml --only mutants -j 4`` was run at both levels,
first with the bench of commit 6dc6fc4 and then with that of commit a786c1d,
each time on the RTL of commit 9b38f6e, which draws the same 50 mutants. The
tile is tested where it stands, through the top's bench.

Results
=======

The counts of caught mutants are given in the following table. The bars are
26 of 30 over all modules and 14 of 20 in control logic.

======  ================  ================  ================  ================
Level   All, before       Control, before   All, after        Control, after
======  ================  ================  ================  ================
Top     26 of 30          14 of 20          29 of 30          19 of 20
Tile    21 of 30 (fail)   11 of 20 (fail)   28 of 30          19 of 20
======  ================  ================  ================  ================

The survivors before showed four gaps in the bench. Entries that never hit
(the draw picks any tile and any entry), the queue of a tile that never had
to store a word, program write enables of entry words that were never read
back, and the ``BUSY`` flag, which no run observed. The bench now gives every
entry of every tile three hits whose counts walk every next-hit bit, every
pair of entries in a group and every pair of groups a common hit, holds
tiles 1 to 7 behind tile 0 so that every queue stores and wraps, reads back
all 496 entry words after writing distinct values, and sweeps the sync
against a ``FLAGS`` read to see ``BUSY``. The twelve runs take 22.4 s of
simulation in all, against 10.7 s before.

Survivors left
==============

Each survivor below changes no port under any legal input, by the reasoning
given. None of them was removed by changing the design.

- Top, ``xrf_top.sv``: ``|upper_valid`` dropped from the landing path's idle
  term. A word in the upper channel select is always preceded by an occupied
  landing stage and followed by a bank write, each of which also holds idle
  low, so the mutant can only add isolated idle cycles. The phase ends only
  after 8 idle cycles in a row, so the ``PHASE`` bit never moves.
- Top and tile, ``xrf_tile_entry_group.sv``: the reset term of an entry
  group's state gate inverted. Outside reset the state changes only on a
  reload, retire or hit, each of which opens the gate already. In reset the
  tile is clocked and the group retires its entries within two edges, long
  before the 8-cycle hold ends.
- Tile, ``xrf_clock_gate.sv``: the clock of one entry's low-word gate
  inverted, so a program write lands half a cycle early. No program write
  reaches the tile in a reload cycle, and a zero-delay simulation cannot see
  the half cycle. Static timing of that gate does.
- Tile, ``xrf_tile_config.sv``: ``cfg_valid`` stuck at 1 in the read
  register's enable. The register then reloads every cycle, but the top
  samples ``cfg_rdata`` only at a fixed step after the address, when the
  value is the same.

At the tile level every mutant is placed in ``u_tile0``. Tile 0 wins every
bank, so its queue never stores a word; a mutant in that queue's storage can
survive a later draw for that reason, and is a weakness of a bench that sees
the tile only through the top.
