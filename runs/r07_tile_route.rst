.. ===========================================================================
.. r07_tile_route.rst -- tile detailed routing to GDS
.. ===========================================================================

==================================
R07 Tile detailed routing and GDS
==================================

R06 left the tile's detailed route unfinished. For this run the route stage
was split in two, global routing with its repair (``grt``) and detailed
routing (``route``), so that the router restarts from the saved global
route. The global-route reserve went up on M2 and M3, because in R06 most of
the first iteration's markers were end-of-line keep-outs on M2.

First iteration
===============

Both settings were run from the same clock-tree database.

=====================  ==================  ==================
Figure                 R06 (M2 0.5, M3     R07 (M2 0.65, M3
                       0.3, 4 threads)     0.45, 8 threads)
=====================  ==================  ==================
Global route overflow  0                   0
Global use             30%                 34%
Markers after first    9,059               8,000
iteration
Of them on M2          5,018               4,225
First iteration        43 min              25 min
=====================  ==================  ==================

Setup after repair on the global routes was +32.3 ps at SS, hold +14.9 ps at
SS and +8.6 ps at FF.

Convergence
===========

The router took the markers down to 1,179, 1,104, 46 and 11 in its second
to fifth iterations, about two hours on eight threads in all, and then
spent its seventh iteration on the same 11 markers for over fifteen minutes.
That run was stopped by mistake during the seventh iteration, before it had
written its database. The rerun, on ten threads, gives the router seven
iterations (``ROUTE_END_ITERATION`` = 6, counted from 0), and an ECO stage
reroutes the nets of whatever markers remain. The rerun repeated the first
run's counts, and its seventh iteration, a stubborn-tiles pass of 19
minutes, cleared the last 11 markers. The ECO stage found no marker and
rerouted nothing.

=============================  =========================================
Figure                         Value
=============================  =========================================
Detailed route                 7,242 s on 10 threads, peak 15.3 GB
Router markers                 8,000, 1,179, 1,104, 46, 11, 11, 0
Wire                           147,155 um, 263,864 vias
=============================  =========================================

Final database
==============

The final stage fills every row, writes the database, DEF, netlist and
GDS, and extracts parasitics with the platform's RCX rules. The first try
failed with ``DPL-0050 No fillers found for RVTN``, because only LVT fill
cells were named, and fill now comes in every flavour of the level. The
GDS merge found a layout for every cell. Timing on the extracted
parasitics, read for each corner, with the clocks propagated:

=============================  =========================================
Figure                         Value
=============================  =========================================
Setup at SS                    WNS 0, worst slack +29.3 ps
Hold                           worst +15.8 ps at SS, +8.6 ps at FF
Insertion delay                282.7 ps at SS, 158.8 ps at FF
Cells                          24,836 (3,704 um2), 76,566 fill and taps
Flops, clock gates             4,444 scan flops, 83 gates
Vt share                       43.4% LVT, 56.6% RVT, 5 SLVT cells (0.0%)
Electrical                     no slew, capacitance or fanout violator
=============================  =========================================

The worst setup path is ``exch_rst_n`` to the enable of an entry group's
state gate, as at global route. The picture is ``images/xrf_tile_final.png``
and the excerpt ``excerpts/xrf_tile_final.txt``. The sign-off run on this
database is record R09.
