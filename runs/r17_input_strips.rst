.. ===========================================================================
.. r17_input_strips.rst -- input strips, port buffers and the closure items
.. ===========================================================================

=====================================================================
R17 Input strips, port buffers and the top's closure items
=====================================================================

Run R16 left the top in SIGNOFF OPEN with five checks on pending rows, and
flat timing failing. This run rebuilds the top from its floorplan with a
fix at the cause of each class, on R16's tile, which is unchanged. It is
one ``make signoff`` in a clean clone of commit f6dc8c2, with the build
folder of R16, so the tile's stages were reused and the top's rebuilt from
the floorplan on.

1. Tile views against flat timing
=================================

R16's sign-off run read hold at ``u_tile0/bus_data[11]`` as -6.8 ps at SS,
and flat timing read -35.7 ps at the register behind it. The two paths,
from the sign-off run's ``hold.rpt`` and flat timing's ``paths.txt``:

::

   sign-off, tile view                     flat netlist
    762.7   input external delay            755.7  input external delay
      1.4   xb0_data[11] (in)                 1.0  xb0_data[11] (in)
                                             66.8  u_tile0/hold1823 (HB4xp67)
                                             21.1  u_tile0/input43 (BUFx2)
    585.0   u_tile0/exch_clk (late)         881.2  u_tile0/u_capture.data[11]/CLK
      8.0   clock uncertainty                 8.0  clock uncertainty
    177.9   library hold time (view)         -8.8  library hold time (SDFHx1)
     -6.8   slack                           -35.7  slack

Counted from the tile's clock pin, flat timing needs the data 296.2 - 8.8
- 88.0 = 199.4 ps after the pin's edge, and the view asks for 177.9 ps.
The view is written by ``write_timing_model`` from the tile's functional
constraints, whose 5% derates it does not apply to the constraint it
computes: the same sum without derates, 296.2 / 1.05 - 8.8 - 88.0 / 0.95
= 180.7 ps, is within 2.8 ps of the view, and the rest is the view's sharp
input edge. So the view is 14.1 ps kind on the tile's clock tree (5% of
282 ps), 4.6 ps on the input path (5% of 93 ps) and 2.8 ps on the edge,
21.5 ps in all. The remaining 7.0 ps is the port budget's reference: the
sign-off run counts the budget from the register nearest the mean arrival
of the top's own registers (``g_landing[1].u_buffer.slot_data[194]``, 762.7
ps), since it does not see into the tiles, while flat timing counts the
tiles' registers too and takes ``g_landing[0].u_buffer.slot_data[98]``
(755.7 ps).

The view cannot carry the derate, so the top's constraints add it at the
tile boundary: every check at a tile clock pin takes 22 ps more
uncertainty, at every corner and in both modes (commit b446018). A pin's
uncertainty replaces the clock's, so the SDC gives 52 ps for setup and 30
ps for hold there. The figure is the SS gap; at FF the tile's tree is
shorter and the margin is about 10 ps more than needed. The 7 ps of the
reference is left as it is: the two runs define the mean over different
registers, and the hold repair's margin covers it.

2. Input strips and port buffers
================================

A strip of top-level rows lies between each outer die edge and its tile
row. Its height comes from the bus inputs: each of a tile's 145 inputs
takes a port buffer (BUFx2, 0.27 um) and room for two hold cells (HB4xp67,
0.378 um), 1.026 um of row, over the 100.3 um of the tile's outer edge that
the sensor corner leaves, at half use, which is 3 rows, snapped to the
spine's 2.16 um grid. The row at the die edge is left out, since its outer
rail would lie half outside the die, so each strip has seven rows. The
strips leave each tile's sensor corner column free from the tile to the
die edge, with a placement blockage and M1 to M4 obstructions there, so
the corner still meets the block edge. The die grows by 4.32 um to 471.744
x 257.04 um, 121,257 um2 against the goal of 126,000 um2.

Each bus input drives one BUFx2_ASAP7_75t_R placed by the floorplan in the
strip's outer row under its port, in bit order, and the buffer drives the
tile pin. The port's net and the buffer are kept from repair. The hold
cells that the bus inputs need are inserted by the flow's hold repair on
the net from the buffer to the tile pin and legalized into the strip.

Two faults showed in trial builds of the tree stage and were fixed before
this run:

- The flow's shift-mode hold repair padded functional inputs. With
  ``scan_en`` held at 1 the flow's timer passes no clock through the clock
  gates, so the shift budgets counted from an ungated register up to 180 ps
  ahead of the mean that sign-off takes. A trial put two HB4xp67 on each
  tile's valid input (setup -134 ps) and one on ``rd1_req_valid`` (-123
  ps). The shift passes at the tree and at global route now leave the
  functional inputs to the functional repair, whose budgets are the same.
- The side pins took the extent of all rows as the spine's, which now
  includes the strips, and spread down beside the tiles. They are placed
  between the tile rows again (commit f6dc8c2).

3. Other classes
================

- Slew: the tree stage's repair puts repeaters on nets over 150 um with the
  slew and capacitance margins of global route, where a repeater costs no
  reroute.
- Clock slew: R16's 104 ps edges at TT were at 11 registers of
  ``g_bank[3].u_lower_select`` driven by a BUFx12 38 um away. Leaf nets are
  now split from 30 um (50 before), which split 90 nets with 134 leaf
  buffers in the trial, and the tree stage reports the clock slew at TT in
  a session of its own (``reports/cts/clock_slew_TT.txt``).
- Router marker: R16's one marker was a V4 via that a passing net dropped
  0.05 um from bank 4's pin edge, between ``ce_in`` and ``clk``, whose M4
  pad came within the spacing of the bank's obstruction. No M5 is allowed
  within 0.096 um of a bank's pin edge now, so no via lands there.
- IR drop: R16's worst VSS drop sat at the left end of the logic column row
  beside bank 4, where ``trunk_column_4`` and two tree buffers had been
  legalized from the eighth's centre inside the bank; the nearest M5 straps
  stop at the bank's halo. A trunk column buffer whose centre falls on a
  bank now goes to the middle of the nearest row.

4. The run
==========

``make signoff`` in a clean clone of commit f6dc8c2 reused R16's tile
stages, ran the tile's sign-off and power runs beside the top's build, and
built the top from its floorplan on 10 threads. The tile's run ends in
SIGNOFF PASS with 28 checks (setup +30.8 ps, hold +8.7 ps). A first start
at commit bad309c was stopped in the tree stage when the side pins were
found beside the tiles, and restarted at f6dc8c2.

The top's ECO stage stopped at ODB-0368: its threshold swaps took in the
port buffers, which are kept from repair. Commit 01ea4df leaves such cells
out. The flow's ``final`` target then ran the ECO and final stages at
01ea4df, and the rest of the recipe's parts were run by hand, in its
order, on the built stages: the top's ``signoff run -j 11``, its idle and
partial-load power runs, the reset simulation and structure check, both
levels' scan shift simulations, flat timing, ``make power-workloads`` and
``make targets``. The top's idle power run ended in SIGNOFF FAIL, since its
drop passed under the pending row of R16, so ``make power-loads-top`` did
not start the partial-load run; that run was started by hand with the same
options, and the targets were run again after it. The stage times of the
top, from each stage's own timer:

=========  ========  ==========================================
Stage      Time (s)  Result
=========  ========  ==========================================
floorplan  107       die 471.744 x 257.04 um, 1,160 port buffers
place      326       setup -10.9 ps with ideal clocks (trial)
cts        506       setup +19.9 ps, hold -53.0 SS, -59.3 FF
grt        2,777     setup -87.6 ps, hold -6.8 SS, -1.4 FF
route      2,930     93 markers after the fifth iteration
eco        55        896 cells faster, 146 slower
final      259       60,080 cells, 7,944.3 um2
=========  ========  ==========================================

Global route's functional hold repair found 4,219 endpoints short (TNS
-95.8 ns at FF) and took 35 minutes, most of it in resizing (265 cells),
with 5 hold buffers inserted. Congestion stayed at 16.3% with no overflow.

5. Results
==========

The top's sign-off run ends in SIGNOFF FAIL with 22 checks passed, drc,
lvs and record failed, and routing, ir, slack, clocks and electrical open.
With R17's pending rows, ``signoff run -j 8 signoff/xrf_top.toml --record``
at commit 752c47d ends in SIGNOFF OPEN with 22 checks passed and the same
seven open, and wrote ``runs/signoff.csv``.
The following table compares it with R16.

==========================  ====================  ==========================
Item                        R16                   R17
==========================  ====================  ==========================
Setup at SS                 +11.3 ps              -3.3 ps (one bus input)
Hold SS / TT / FF           -6.8 / -0.03 / +0.7   -73.5 / -54.7 / -40.7 ps
Port buffers                1,160 ports without   pass
Slew pins over at SS        36 (381.2 ps)         38 (391.8 ps)
Clock slew at TT            104.2 ps on 14 pins   pass
Port skew at SS             30.4 ps, pass         87.2 ps (limit 50)
Router markers              1                     93
LVS                         pass                  1 short (VDD to 3 nets)
VSS drop at full load       1.928%                2.105%
Die area                    119,219 um2           121,257 um2, goal passes
Cells, area                 56,207, 7,557 um2     60,080, 7,944 um2
==========================  ====================  ==========================

The tile clock pins. After the tree the tile clock pins led the registers'
mean by 297 ps. After routing, the flow's clock report by group (``make
clock-groups``) puts the tile pins between 559.4 and 678.2 ps at SS, a
spread of 118.8 ps against 42.3 ps in R16, while the bank-write and
landing registers sit near 882 ps. Tile 1's pin is the late one, so its
bus inputs miss hold by 73.5 ps, and tile 0's is early enough that its
``bus_check[6]`` input misses setup by 3.3 ps through the port buffer
alone. The hold and setup misses fall on different tiles, so no delay in
the strips mends both while the pins spread this far. The leaf split (134
leaf buffers) and the moved trunk column buffers are the changes to the
tree since R16; which of them spreads the tile pins is not yet found.

The markers. Every router marker, the LVS short and the DRC markers lie on
M5 at the die edge, between VDD and a bus input net, at x positions such
as 51.612, 56.946 and 192.054 um, which are the columns of the grid's M5
strap pairs (offset 3.0 um, pitch 5.4 um). The bus ports sit straight
outside their tile pins. A query of the floorplan found no strap over a
port, but where a port falls on a strap column, the wire from the port
down to its buffer cannot clear the strap. The ports have to be placed clear of the strap
columns, by query of the straps.

Port skew. ``u_phase.quiet_count[3]``, an always-on register that takes
``xs_sync``, is clocked 87 ps before the mean at SS. The always-on group
spreads over 149.4 ps at SS (R16: 170.1 ps), but its earliest register is
now further from the mean of the other groups.

Flat timing against the sign-off run. Flat timing fails with hold -83.3 ps
at SS and -73.8 ps at FF into ``u_tile1``'s bus capture registers, and
setup -31.9 ps at SS into ``u_tile7/u_config.write_data[0]``; the paths out
of the tiles and the tile-root enables pass. At the worst bus input the two
runs now agree on the tile's side within 0.6 ps at SS: counted from tile
1's clock pin, flat timing needs 296.2 - 8.8 - 88.1 = 199.3 ps, and the
view with the added uncertainty 177.9 + 22 = 199.9 ps. At FF the view with
its margin asks 10.7 ps more than flat timing (133.3 against 122.6 ps), as
expected from the shorter tree. What is left is the port budgets'
reference, which the two runs take from different registers:

::

            sign-off (top's registers)       flat (all registers)
   SS       826.4 ps                         816.7 ps      9.7 ps apart
   FF       546.6 ps                         503.1 ps     43.5 ps apart

At FF flat timing takes a tile register (``u_tile2/u_program.program_bits
[66]``) as the one nearest the mean, 43.5 ps before the top's register
that sign-off takes. The two runs agree only once they count the budgets
from one reference; which one the block's budgets should name is open.

IR drop. The worst VSS drop moved to ``wire13675`` at (284.0, 60.5 um), the
left end of the spine's lowest row beside bank 4, again at the end of a
row cut by a bank's halo. Moving the trunk column buffer did not remove
the weakness of the grid there.

Power and targets. ``make power-workloads`` measured every part of the
block at TT on R17's netlists and sign-off parasitics, with activity from
the gate-level bench over each workload's window. The targets then take
the top's cells from its sign-off runs, each tile copy that matches tile 0
net for net at the tile's own run and every other copy at its measured
power:

=============  ==========  ==========  ===============================
Workload       Block (mW)  Of full     Static drop of the top VDD / VSS
=============  ==========  ==========  ===============================
Full load      73.41       100%        1.756% / 2.105%
Partial load   24.20       33.0%       1.442% / 1.901% (upper bound)
Idle           1.73        2.4%        1.168% / 1.801% (upper bound)
=============  ==========  ==========  ===============================

The top's drops at idle and partial load count every tile at the tile's
full-load power, since sign-off gives every copy one power, so they are
upper bounds. The tile is R16's, whose drops were measured on R16 at
0.339% / 0.302% (full), 0.002% / 0.002% (idle) and 0.339% / 0.302%
(partial). Summed at 1.25 times full load, VDD is 2.619% and VSS 3.009%,
over the 3% target (estimate, SRAM abstract model). The drop maps of both
levels at full load are ``images/r17_drop_*.png`` (``make power-maps``).
SLVT cells are 1.3% of the top and 0.3% of the block, and the channels
6.048 um.

Slew. The repeaters that the tree stage put on nets over 150 um did not
reduce the count: 38 pins miss at SS, the worst at ``place10820/A`` (391.8
ps) and ``_41411_/A``.

6. ECO stage with cell insertion
================================

A trial of an ECO stage that inserts hold and slew buffers on R16's routed
database, with an incremental global route and a detailed route of the
touched nets (134 nets), ran its edits in 2 minutes but its detailed route
covered the whole die: the first pass took 36 minutes and ended with 2,018
violations spread over the die, and it was stopped in its second pass. The
stage stays as it is, with threshold swaps alone, and the trial's script
is not committed. Routing only the changed nets, with every other net
held, is the next attempt.

7. Not run or not checked
=========================

- The tile's drops at idle and partial load were not run again in R17:
  its power runs of R17 predate commit 24eb7c7, which adds the drop to
  them, and the figures above are R16's on the same tile.
- The release and the hand-off from a signed-off run: ``make handoff``
  built every view from R17's final databases (32 views and the manifest,
  commit 01ea4df), but R17 is not signed off.
