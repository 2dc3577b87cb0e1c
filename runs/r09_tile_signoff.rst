.. ===========================================================================
.. r09_tile_signoff.rst -- first full sign-off run of the tile
.. ===========================================================================

=========================================
R09 First full sign-off run of the tile
=========================================

``signoff run signoff/xrf_tile.toml --record`` was run on ten jobs against
the tile's final database and GDS of run R07 (commit ab73f93). It ended
with SIGNOFF PASS: 26 checks passed, and 8 had nothing to judge (no frozen
start, macro, antenna rule, committed view, hardened block, bounded goal or
planted fault, and the record was written rather than compared). The run
took about 16 minutes. Its summary lines are in
``excerpts/xrf_tile_signoff.txt``, and the figures it recorded in
``signoff.csv``.

The tile has no bench of its own. The command tested it where it stands,
as the eight tiles of the top's bench, and its power is that of tile 0.

=============================  =========================================
Figure                         Value
=============================  =========================================
Setup slack, func at SS        +29.3 ps
Hold slack, func               +15.8 ps at SS, +8.6 ps at FF
Setup slack, shift at SS       +7.33 ns
Clock skew, port skew          49.1 ps, 26.2 ps
Insertion delay                282.7 ps at SS, 158.8 ps at FF
Power, full load at TT         4.849 mW (clock 1.892 mW, leakage 0.026 mW)
Static IR drop                 0.339% on VDD, 0.302% on VSS (limit 0.5%)
Router markers, DRC            0 and 0 judged markers
Gate-level bench               12 runs on the synthesized and the final
                               netlist, from three random starts and all
                               ones, all pass
Mutants                        93.3% of 30, 95.0% of 20 in control logic
Coverage                       100% of lines and branches
=============================  =========================================

Notes that the command printed and that limit what it judged:

- The DRC deck ran on 36 of the die's 72 windows, drawn by seed. 16,828
  markers lie in 13 rules that stock blocks break too, and are not judged.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- The rtl check rests 13 of its 13,507 compare points, syndrome bits, on
  20,000 random cycles instead of a proof.
- Equivalence and the rtl check compare functional mode only, with
  ``scan_en`` and ``test_mode`` low, and leave the scan outputs out. The
  chains are covered by the scan shift simulation, which passes on the
  routed tile's four chains (``make scan-check SCAN_STAGE=final``).
- IR drop is static, with the supplies fed at the tile's ten M6 pin shapes
  of each net. The top's mesh above them is not part of this figure.

The four-state reset simulation was also run with the routed tile's netlist
under the synthesized top (``make reset-check``), and found no unknown
control output or reset register.

The tile's power check was then run on the idle and partial-load bench
runs, each over the window that the run prints (``--only power`` with
``-D power_run=...``), at TT:

==============  ==============  =====================  ===============
Workload        Window          Tile 0 power           Of full load
==============  ==============  =====================  ===============
Full load       460 to 1660 ns  4.849 mW               100%
Partial load    196 to 1396 ns  4.850 mW (bus 0 kept)  100%
Idle            961 to 2961 ns  0.028 mW               0.6%
==============  ==============  =====================  ===============

In the partial-load run buses 0 and 5 are kept, so tile 0 works as at full
load while six tiles idle. The block's ratios also need the top's own
cells on the three workloads, which wait for the routed top.
