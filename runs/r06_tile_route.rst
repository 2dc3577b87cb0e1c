.. ===========================================================================
.. r06_tile_route.rst -- first routing of the tile
.. ===========================================================================

============================
R06 First tile routing
============================

The tile was taken from its clock tree into the route stage with the flow of
commit 27b5a22 and the route settings of commit af8c0ce: global routing
keeps half of M2, 30% of M3 and 20% of M4 for pin access, and the separate
``pin_access`` step before global routing was dropped. Four threads were
used. The excerpt is ``excerpts/xrf_tile_route.txt``.

Global route
============

Global routing on M2 to M6 ended with no overflow and 186,360 um of wire.
With the first setting, at full capacity, most wires went to M2 to M4, M5 and
M6 stayed nearly empty, and the detailed router spent its time on M2
violations, which led to the reserve above. After repair on the global-route
parasitics, timing at SS and FF was as follows.

=============================  =========================================
Figure                         Value
=============================  =========================================
Overflow                       0 on every layer
Layer use                      M2 55%, M3 44%, M4 37%, M5 12%, M6 15%
Setup at SS                    WNS 0, worst slack +29.5 ps
Hold                           worst +14.9 ps at SS, +8.4 ps at FF
=============================  =========================================

The worst setup path is still ``exch_rst_n`` to the enable of an entry
group's state gate.

Detailed route
==============

Detailed routing did not finish in this session. Its first iteration was at
90% with 5,033 violations after 38 minutes, and the run was stopped with the
session. The tile therefore has no routed database, GDS or routed views yet,
and no sign-off run was made on it.
