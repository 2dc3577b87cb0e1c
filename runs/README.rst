.. ===========================================================================
.. README.rst -- table of runs
.. ===========================================================================

==============
Dingo-XRF runs
==============

Each run that decided something has a record in this folder, failed ones
too. The table gives the stage that each run reached and its main figures.
Timing is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup and 8 ps
hold uncertainty; before the clock tree the clocks are ideal. A dash means
that the run did not reach the stage that gives the figure. Where setup is
met, the WNS column gives the worst slack with its sign.

======  ========  ========  =============  ========  ==========  ==========  ========  =====  ===================
Run     Level     Commit    Stage reached  WNS (ps)  TNS (ps)    Hold (ps)   Overflow  DRC    Cells, area
======  ========  ========  =============  ========  ==========  ==========  ========  =====  ===================
R01     tile      3e06275   place (x3)     0         0           --          --        --     21,308 to 22,442
R02     tile      6dc6fc4   place          0         0           +11.0       --        --     22,034, 3,336 um2
R03     top       (none)    place          -126.4    -1,846.5    --          --        --     43,086
R04     top       5beca2d   place          0         0           +19.7       25        --     42,090, 5,904 um2
R04     tile      27b5a22   cts            0         0           +20.8 SS,   --        --     24,784, 3,699 um2
                                                                 +8.9 FF
R05     both      a786c1d   mutants        --        --          --          --        --     --
R06     tile      af8c0ce   global route   0         0           +14.9 SS,   0         --     --
                                                                 +8.4 FF
R07     tile      ab73f93   GDS            0         0           +15.8 SS,   0         0      24,836, 3,704 um2
                                                                 +8.6 FF
R08     top       ab3cf5a   global route   -221.2    -4,220.5    -59.0 SS,   0         28864  49,531, 6,870 um2
                                                                 -76.0 FF
R09     tile      ab73f93   sign-off       +29.3     0           +8.6 FF     --        0      24,836, 3,704 um2
                                PASS
R10     top       ddb1148   global route   -186.5    -12,541.1   -107.0 SS,  0         29377  49,274, 6,849 um2
                                                                 -81.5 FF
R11     top       20b6fb6   global route   -79.5     -310.0      +2.7 SS,    0         --     50,146, 6,929 um2
                                                                 -18.9 FF
R12     top       20b6fb6   GDS, sign-off  -102.1    -193.7      -8.5 SS,    --        6,102  50,146, 6,929 um2
                                (part)                           -19.1 FF
R13     tile      e36048e   GDS, sign-off  +29.3     0           +15.8 SS,   0         0      24,836, 3,704 um2
                                PASS                             +8.6 FF
R13a    top       (none)    global route   -178.6    -1,611.4    -9.0 SS,    0         --     52,239, 7,141 um2
                                                                 +7.1 FF
R13b    top       1a56dd0   global route   -88.2     -163.6      +1.7 SS,    0         --     51,672, 7,087 um2
                                                                 +1.6 FF
R14     top       14d64b3   GDS, sign-off  -105.9    -150.3      -19.7 SS,   --        115    51,672, 7,087 um2
                                (full)                           -19.5 FF
R14a    top       d9c9acd   tree           -204.4    -1,002.0    -11.7 SS,   --        --     --
                                (scratch)                        -25.8 FF
R14b    top       bce8aea   global route   -66.2     -163.4      +11.2 SS,   0         --     52,160, 7,141 um2
                                (scratch)                        +8.7 FF
R15     top       f250a91   global route   -108.5    -751.4      -8.8 SS,    0         --     55,972, 7,539 um2
                                                                 -8.5 FF
R15     top       43a831a   GDS, sign-off  -69.9     -946.2      +0.2 SS,    --        2      55,972, 7,539 um2
                                (full)                           -10.5 FF
R16     tile      60f2ff4   GDS, sign-off  +30.8     0           +15.7 SS,   0         0      24,836, 3,704 um2
                                PASS                             +8.7 FF
R16     top       60f2ff4   GDS, sign-off  +11.3     0           -6.8 SS,    0         1      56,207, 7,557 um2
                            (full), make                         +0.7 FF
                            signoff
R17     tile      f6dc8c2   sign-off PASS  +30.8     0           +8.7        --        0      24,836, 3,704 um2
                            (R16 tile)
R17     top       01ea4df   GDS, sign-off  -3.3      -3.3        -73.5 SS,   0         93     60,080, 7,944 um2
                                (full)                           -40.7 FF
R18     tile      35edfda   sign-off PASS  +30.8     0           +8.7        0         0      24,836, 3,704 um2
                            (clean)
R18     top       35edfda   GDS, sign-off  +3.3      0           +17.7 SS,   0         5      62,584, 8,198 um2
                            (full), make                         +0.5 FF
                            signoff
R21     top       a780023,  sign-off       --        --          --          0         5      62,584
                  c173452   stopped                                                             
R22     top       bb10e49   GDS, sign-off  +3.1      0           +21.0 SS,   0         5      62,584, 8,198 um2
                            (full)                               -0.06 FF
R23     top       3240b4e   GDS, sign-off  +11.2     0           -30.0 SS,   0         0      63,435, 8,474 um2
                            (full), make                         -7.4 FF
                            signoff
R24     both      5e7f326   ECO, GDS,      +11.2     0           +12.0 SS,   0         0      63,435, 8,474 um2
                            make signoff                         +6.2 FF
                            --record, top
                            OPEN (1 pin)
R25     tile      6dab7f1   sign-off PASS  +30.8     0           +8.7        0         0      24,836, 3,704 um2
                            (clean),
                            --release
                            PASS
R25     top       6dab7f1   GDS, sign-off  +14.1     0           +10.4 SS,   0         1      63,544, 8,487 um2
                            (clean), make                        +6.8 FF
                            signoff
R26     tile      e4ecfab   --release      +30.8     0           +8.7        0         0      24,836, 3,704 um2
                            PASS (R25
                            stages)
R26     top       e4ecfab   ECO, final,    +14.1     0           +10.4 SS,   0         0      63,544, 8,487 um2
                            --release                            +6.8 FF
                            PASS, make
                            signoff
R27     tile      ceaaea2   sign-off PASS  +30.8     0           +8.7        0         0      24,836, 3,704 um2
                            (clean)
R27     top       ceaaea2   GDS, sign-off  +15.7     0           +8.2 SS,    0         5      64,037, 8,529 um2
                            copy FAIL                            +0.6 FF
                            (routing,
                            clocks)
R27     top       12be90c   route again,   +15.7     0           +8.3 SS,    0         0      64,037, 8,529 um2
                            sign-off FAIL                        +0.6 FF
                            (port skew
                            FF)
R28     top       0db8010   tree on, GDS,  +15.4     0           +11.3 SS,   0         0      63,953, 8,522 um2
                            sign-off FAIL                        -3.4 FF
                            (hold FF,
                            slew SS)
R28     top       39c96c9   tree on, GDS,  +13.3     0           +18.8 SS,   0         0      64,499, 8,595 um2
                            sign-off FAIL                        -7.3 FF
                            (hold FF)
R29     tile      ec72d48   --release      +30.8     0           +8.7        0         0      24,836, 3,704 um2
                            PASS (R27
                            stages)
R29     top       4d20d99   ECO, final,    +13.3     0           +10.6 SS,   0         0      64,499, 8,595 um2
                            --release                            +3.3 FF
                            PASS, make
                            signoff
======  ========  ========  =============  ========  ==========  ==========  ========  =====  ===================

The DRC figures of R08 and R10 are router markers after the first
iteration.

The records:

- R01 Tile size and ``ENTRIES`` (``r01_tile_sizing.rst``)
- R02 Tile placement, 31 entries (``r02_tile_place.rst``)
- R03 First top placement (``r03_top_place_first.rst``)
- R04 Tile clock tree and top placement (``r04_top_place.rst``)
- R05 Mutant checks (``r05_mutants.rst``)
- R06 First tile routing (``r06_tile_route.rst``)
- R07 Tile detailed routing and GDS (``r07_tile_route.rst``)
- R08 First clock tree and routing of the top (``r08_top_cts.rst``)
- R09 First full sign-off run of the tile (``r09_tile_signoff.rst``)
- R10 Top rebuilt on the routed tile's views (``r10_top_rebuild.rst``)
- R11 Top clock tree with a trunk below the block-root gate (``r11_top_trunk.rst``)
- R12 First routed top, GDS and sign-off run (``r12_top_route.rst``)
- R13 Both levels rebuilt; top clock leaves, gate trees and routing (``r13_top_rebuild.rst``)
- R14 Routed top, GDS and its first full sign-off run; R14a early enable
  sources; R14b grid change and global route order (``r14_top_route.rst``)
- R15 Registered block-root enable, hold margins and the top rebuilt
  (``r15_top_rebuild.rst``)
- R16 ``make signoff`` from a clean checkout: both levels rebuilt, top
  setup met by the ECO stage's threshold swaps (``r16_clean_rebuild.rst``)
- R17 input strips with a port buffer for each bus input, and a fix at the
  cause of each of R16's misses: port buffers and clock slew pass, hold,
  markers, port skew and drop worse (``r17_input_strips.rst``)
- R18 ``make signoff`` from a clean checkout after the strap clearance,
  leaf balance, tile pin chains and the lower tiles' grid: the top passes
  setup, hold and LVS; slew, port skew, VSS drop and five markers open
  (``r18_clean_rebuild.rst``)
- R21 and R22: the top's M8 and M9 mesh twice as dense, a port register
  clock pass in the ECO stage that failed slack and was taken out, the
  flat run's budget reference, and a fourth inserting ECO trial; the top
  passes IR and the summed drop, and misses one shift hold by 0.06 ps
  (``r21_top_mesh.rst``)
- R23 and R24: the top rebuilt from its tree with a 90 um repeater limit
  and a hold margin on the tile scan outputs, which cleared slew, the
  markers and the port skew; the tile clock pins' chains swapped faster in
  the ECO stage for the bus inputs' hold; one capacitance pin open
  (``r23_clean_signoff.rst``)
- R25 ``make signoff`` from a clean checkout on a new machine, with wider
  slew and capacitance margins at the top's global route: the tile passes
  ``signoff run --release``, the capacitance pin is cleared, and one
  router marker is left (``r25_clean_rebuild.rst``)
- R26 the top's ECO stage takes out the supply via stack behind R25's
  router marker; ``make signoff SIGNOFF_RECORD=--release`` on R25's
  stages: SIGNOFF PASS with ``--release`` at both levels, release 1.0
  (``r26_release.rst``)
- R27 both levels rebuilt from a clean clone with the read ports' reset
  fix; the tile signs off, the top's second route pass leaves no marker,
  and the top fails on the port skew at FF (``r27_reset_pulse.rst``)
- R28 the top's tree stage balances the free clock leaves at SS and FF
  with SLVT delay buffers; the top rebuilt from its tree twice: the port
  skew passes at every corner in the first route, which fails on hold at
  FF and slew at SS; the second route fails on hold at FF alone (``r28_free_leaves.rst``)
- R29 the top's ECO stage makes the capture clock of a hold endpoint
  earlier by threshold swaps on its clock path; ``make signoff
  SIGNOFF_RECORD=--release`` on R28's second route: SIGNOFF PASS with
  ``--release`` at both levels, release 1.1 (``r29_capture_clock.rst``)

The RTL was frozen at commit ab3cf5a (its RTL and bench are those of
a786c1d). Timing in R07 comes from the flow's extraction with the
platform's RCX rules, and in R09, R12 and R14 from the sign-off command's
own. R14's database went through the route stage at commit cfe0f0e and
through the ECO and final stages at 14d64b3, on R13b's global route. R15's
went from synthesis through the route stage at commit f250a91, with the RTL
of 8114b45, and through the ECO and final stages at 43a831a.

Pictures are in ``images/`` and short report excerpts in ``excerpts/``.
``signoff.csv`` is written by ``signoff run --record`` and holds the main
figures of the last recorded run of each level, which later runs are
compared with.
