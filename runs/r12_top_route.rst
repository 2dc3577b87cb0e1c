.. ===========================================================================
.. r12_top_route.rst -- first routed top, GDS and sign-off run
.. ===========================================================================

==============================================
R12 First routed top, GDS and sign-off run
==============================================

The top was routed from the global route of run R11 (commit 20b6fb6) with
``ROUTE_END_ITERATION = 2``, on twelve threads, and taken through the ECO,
final and GDS stages. The tile is that of runs R07 and R09.

Detailed routing
================

The router ran its three iterations and stopped with markers left, as
planned for this first pass. The markers lie mostly on M2 to M4, where the
standard cells, hold buffers and landing logic crowd the channels under the
tiles.

==========  ===========  ========  ======  ======  ======  ======
Iteration   Time         Markers   M2      M3      M4      Other
==========  ===========  ========  ======  ======  ======  ======
0           45 min       29,509    16,780  5,569   5,050   2,110
1           50 min       7,321     3,708   1,386   1,855   372
2           31 min       6,102     2,839   1,189   1,726   348
==========  ===========  ========  ======  ======  ======  ======

The second iteration (1) shared the machine with a run of the test
command, which slowed it. The stage took 2 hours 11 minutes and 22.9 GB.
The third iteration cleared only 1,219 markers, so more iterations alone
will not bring the top to zero. The markers that stay are end-of-line
keep-outs and shorts on M2 and M4 next to cell pins.

Final database and GDS
======================

The ECO stage found 6,102 markers on more nets than its limit of 200 and
passed the database on unchanged. The final stage filled the rows,
extracted the parasitics with the platform's RCX rules and timed both
corners; the GDS merged the routed tile's layout with every cell matched.
Figures from the flow's extraction:

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Setup WNS, TNS at SS           -102.1 ps, -185.1 ps
Hold WNS at SS and FF          -6.0 ps (TNS -126.8), -19.1 ps (TNS -129.7)
Cells                          50,146 (13,109 buffers), 6,929 um2
SLVT cells                     58 (0.1%)
Insertion delay                699.6 ps at SS, 444.6 ps at FF
Router markers                 6,102
=============================  ==========================================

The worst setup path is the block-root gate's enable from the exchange
reset hold register (-102.1 ps), then a bank's select valid flag into its
write data register (-22.1 ps) and a landing request between the upper and
lower channel (-12.3 ps). The layout picture is ``images/xrf_top_final.png``
and the report lines are in ``excerpts/xrf_top_final.txt``.

Own scripts on the routed databases
===================================

- Four-state reset simulation (``make reset-check`` with both final
  netlists): 66 checks passed, none failed.
- Reset structure check on the final top netlist: passes, and fails on its
  damaged copy.
- Scan shift simulation of the top's 40 chains on the final databases
  (``make top-scan-check SCAN_STAGE=final``): every chain passes.
- Flat timing (``make flat-timing``) on the sign-off run's netlists and
  parasitics, 248,842 cells with every loaded net annotated. In functional
  mode at SS, setup misses by 285.8 ps into the configuration address
  register of tile 7 (TNS -2,116.9 ps), which the top's run, timed
  through the tile's Liberty view, does not see; hold misses by 26.7 ps
  into tile 0's bus capture registers. At FF, setup passes (+76.3 ps) and
  hold misses by 27.6 ps into the bus capture registers and by 27.2 ps out
  of tile 7 into its landing buffer. The tile-root enable paths pass at
  both corners (setup +318.6 ps and hold +187.4 ps at worst). In shift
  mode, hold misses by 132.7 ps at SS and 92.1 ps at FF at the scan input
  of the tile link chains, as in the top's own run. The script ends in
  FAIL.

Sign-off run
============

``signoff run signoff/xrf_top.toml -j 12`` was started on the final
database and GDS. After 45 minutes, when the records were written, the DRC
deck had finished about half of its windows, and routing, ir, drc, clocks,
sdc, constrained, exceptions, levels, goals, faults and record had not
reported. The run ended with the session, so it has no verdict. These
checks had reported:

===============  ========  ===============================================
Check            Result    Figure or reason
===============  ========  ===============================================
lock, size,      pass
design, bench,
coverage,
mutants
structure,       pass      their rows under ``signoff/pending`` are
equiv, rtl,                removed
crossings,
gatesim,
placement,
grid, macros,
parasitics,
corners, power
slack            open      setup -102.1 ps (func, SS), hold -8.5 ps (SS),
                           -2.1 ps (TT), -19.1 ps (FF); shift mode hold
                           -136.4 ps and removal -112.7 ps at SS
electrical       open      223 pins over the slew limit at SS (452 ps
                           against 320 ps), 5 to 6 over capacitance
lvs              open      369 shorts in the traced GDS
===============  ========  ===============================================

The shift-mode hold misses run from the scan input ports into the first
flop of each top chain. The flow repairs hold with the functional
constraints, in which those ports are false paths, so no repair reached
them. The removal misses are at the asynchronous reset pins of the
exchange reset synchronizer in shift mode, which the flow does not time
either. The functional hold misses at SS are the exchange bus inputs of
tiles 0 and 5, whose nets take no buffers, and at FF the kept-word row of
tile 7 into its landing buffer.

Second sign-off run on the same database
========================================

The checks that had not reported were run again on the same final database
and GDS, with ``--only routing,ir,clocks,sdc,constrained,exceptions,levels,goals``
and an output folder of their own. The DRC deck was left out, since it is
most of the run's time. The run's databases were on a machine that was
replaced before the next session, so only the figures below were kept.

===============  ========  ===============================================
Check            Result    Figure or reason
===============  ========  ===============================================
sdc,             pass
constrained,
exceptions
levels           pass      its only finding was that nothing failed under
                           the pending row ``xrf_top:levels``, which is
                           removed
goals            --        not judged: it reads the bench's figures, and
                           the bench was not among the checks run
clocks           open      port skew 52.1 ps at SS (limit 50 ps) on the
                           bank capture registers of read port 0, 14 of
                           318 figures over; clock slew 283 ps at TT on the
                           clock enable register of link 4, 125 of 8,032
                           clock pins over the limit
ir               open      2.30% on VDD and 2.53% on VSS (limit 1.9%)
routing          open      4 of its 33 items pass; the rest are the
                           router's 6,102 markers
===============  ========  ===============================================

The clock pins over the slew limit are all registers on the free exchange
clock: the tile links (35), the read ports (30), the banks' lower select
registers (30), the phase unit (12), the receive unit (7) and the reset
synchronizers and hold register (8). The tree builder clustered these
sparse registers into leaf nets that run across the die: one BUFx12 leaf
buffer drove 16 registers of link 4 and of read port 0, far apart. The
worst drop lies in the rows just above the banks, at about y = 168.75 um,
where the M5 straps stop at the banks' halo and the rows had none over
them. Wire length was 824,060 um.
