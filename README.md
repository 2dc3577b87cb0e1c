# Dingo-XRF

Dingo-XRF is the exchange receive filter and multicast lander of one
processor cluster, built in ASAP7 at 1.0 GHz. Eight instances of one
hardened filter tile (`xrf_tile`) each snoop one 128-bit exchange bus,
correct every word with two (72,64) SEC-DED codes and keep the words that
their match program names. The block top (`xrf_top`) holds the exchange
cycle counter, an 8x8 write crossbar and eight 256x128 landing banks, two
read ports for the compute phase and an AHB-Lite configuration slave.

![The block: tiles, banks, input strips and spine logic, run R25 (R26 draws the same picture)](runs/images/xrf_top_block.png)

The specification is in `doc/`: *Dingo-XRF block specification*
(structure, clocks, timing plan, floorplan, power and test),
*Dingo-XRF interface and programming* (ports, registers and every outcome),
*Dingo-XRF filter tile* (the partition boundary), the design review table and
the integration notes.

## Status

The RTL at commit 081e9c8 holds the read ports' fix for a short exchange
reset pulse (section RTL freeze below). Run R27 built both levels with it;
its top failed only the port skew at FF, 59.0 ps against 50 ps, at read-port
capture registers on the free clock leaves, which the tree stage had padded
at SS alone. Run R28 (record `runs/r28_free_leaves.rst`) changed the top's
tree stage to pad the free leaves with SLVT delay buffers and balance them
at SS and FF alike, and built the top again from its tree stage twice with
`make signoff SIGNOFF_RECORD=--release`: the first route at commit
0db8010, the second at 39c96c9 (free leaves aimed 13 ps after the clock's
mean instead of 26, and a wider slew margin in the global route's repair).

- The filter tile is **signed off**: `signoff run --release` gives SIGNOFF
  PASS with 28 checks in both of R28's runs, on the tile of R25 to R27
  (same inputs and figures).
- The top is **not signed off**. In R28's first route the port skew
  passes at every corner (47.0 ps at SS, 34.2 at TT, 27.9 at FF), and
  sign-off fails on hold at FF (-3.4 ps, one scan path into a read-port
  register on a free leaf) and on slew at SS (four pins at 341.7 ps
  against 320 ps). In the second route sign-off fails only on hold at
  FF, -7.3 ps at one endpoint (`u_phase.run` to `u_phase.count[15]`, both
  modes); the port skew passes (35.6 ps at SS, 26.5 at TT, 27.6 at FF),
  as do routing (no marker), DRC, LVS, equivalence, electrical and IR.
  `signoff/pending` lists the item.
- In the second route, the four-state reset simulation, the reset
  structure check and the scan shift simulations of both levels pass.

Release 1.0 (below) is the build of run R26 at commit e4ecfab, signed off
at both levels with `--release`, whose RTL predates the fix: its read
ports can take a read that is never answered and show an old response
again after an `exch_rst_n` pulse that covers fewer than two `exch_clk`
edges. No build with the fix is signed off yet.

The top's ECO stage takes out a supply via stack where the route stage
leaves a spacing marker against its pads, and checks the window with the
router's rule checker before and after (`flow/scripts/supply_trim.tcl`;
`make supply-trim-damaged` shows it stopping on bad marker reports). It
cleared R25's one marker in R26; R27's second route and both of R28's
routes left no marker, so it did nothing there. The step stays in the stage, since its cause, M5 straps
off the M3 track grid, is still in the grid (records R23 and R26); it acts
only on markers of that class.

The following table holds the specification's targets against what has
been measured so far, with the run record (in `runs/`) and the commit of each
figure: run R28 for the current design, R27 where R28 did not measure
(the top's tree stage and later stages changed in R28, the RTL and the
tile did not), and R26 (release 1.0) where neither did. Sign-off figures come from the `signoff` command's own extraction.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS with OCV, tile | slack >= 0 | +30.8 ps, `signoff run --record` on the routed tile (SIGNOFF PASS), as in R26's `--release` run | R27 ceaaea2 |
| Hold at SS and FF, tile | slack >= 0 | +8.7 ps at the worst corner, sign-off | R27 ceaaea2 |
| Setup at SS with OCV, top | slack >= 0 | +13.3 ps, `signoff run --release` (SIGNOFF FAIL on hold at FF alone) | R28 39c96c9 |
| Hold at SS, TT and FF, top | slack >= 0 | +18.8 ps SS, +17.3 ps TT, **-7.3 ps FF (missed, one endpoint)**, both modes, sign-off | R28 39c96c9 |
| Port skew, top | at most 50 ps from the clock's mean | 35.6 ps SS, 26.5 ps TT, 27.6 ps FF, sign-off | R28 39c96c9 |
| Uncertainty 30 ps setup, 8 ps hold; port budgets | as specified | in the SDC of both levels, and 22 ps more at the tile clock pins and on the tile scan outputs' hold for the views' missing derate; sign-off sdc check passes | R26; CI, every commit |
| SLVT share | at most 32% of cells | 0.0% routed tile (5 cells), 1.4% routed top (893 cells), 0.4% of the block | R28 39c96c9 |
| Die area | at most 6,400 um2 tile, 126,000 um2 top | 6,307.9 um2 tile, 121,257 um2 top (471.744 x 257.04 um), sign-off goals pass | R27 12be90c (floorplan of R18) |
| Channels between tiles | at most 12 um | 6.048 um | R28 39c96c9 |
| Static IR drop at 1.25 x full load | at most 3% per rail | 2.053% VDD, 2.104% VSS, summed from the top (1.303%, 1.381%, each within its 1.9% share) and the tile (0.339%, 0.302%); estimate, SRAM abstract model | R28 39c96c9 |
| Idle and partial-load power | at most 15% and 40% of full load | 4.1% and 33.8% of 80.94 mW standard-cell power of the block, each tile copy measured from its own activity (`make power-workloads`); estimate | R28 39c96c9 |
| Sustained landing | 8 bank writes per cycle | 8.000 | bench `workload`, a786c1d; sign-off R27 |
| Landing latency | at most 12 cycles | 8 | bench `latency`, a786c1d; sign-off R27 |
| Cells per tile | 22,000 (estimate) | 24,836 routed, 3,704 um2 | R07; R27 |
| Cells at the top | 17,000 (estimate) | 64,499 routed, 8,595 um2, of them 27,404 buffers | R28 39c96c9 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, tile 28 and 19 | R05 a786c1d; CI |
| Coverage | 90% of lines and branches | top 100% lines, 98.1% branches (the test-mode branch of the reset hold's next value is not reached); tile 100% and 100% | CI |

What is closed: the specification, interface and review table; the RTL of
both levels at full size with `ENTRIES` = 31, frozen; the reference model,
the generated cases and the twelve-run bench, which passes with the mutant
and coverage checks in CI; constraints of both modes at both levels; scan
chains stitched by location and their shift simulation, which passes on
both levels' routed databases; both levels from synthesis to GDS and
`signoff run --release` in R26 (release 1.0); the input strips with a port buffer for each bus
input; `make handoff`, which builds the hand-off views from the final
databases (section 7 of the integration notes), built from R26; the
measured power of every part of the block in each workload (`make
power-workloads`); the clock arrival by register group (`make
clock-groups`); the project's own scripts, each seen to fail on a damaged
input.

What is open: the top's sign-off in R28 (above), and the following
weaknesses of the flow, which a later run may meet:

- The top's M5 straps miss the M3 track grid, so each via stack's M3 pads
  close tracks (record R23, section 5). The ECO stage clears a marker
  against such a pad by taking out that stack (one in R26), which costs
  the grid one rail connection each; putting the straps on the track grid
  needs a new floorplan and a full rebuild of the top.
- The ECO stage cannot insert cells or reroute a net on the routed
  database, since a detailed route in a new session works on the whole
  die (four inserting trials, records R21 and R25); it closes timing by
  threshold swaps alone. Its own closing timing summary
  (`reports/eco/after/summary.txt`) shows a stale setup WNS after the
  swaps while its path lists are current (records R16 and R23); the final
  stage's new session is not affected.
- The port skew and the tile pins' hold rest on how routing moves the
  gated trunk against the padded leaves: the registers below the trunk
  gained 26 to 28 ps against the free leaves from the tree stage's
  estimate to routing in R27, and within 10 ps of nothing in R28's first
  route, so the tree stage aims the free leaves midway (record R28). A
  re-balance at global route would remove the guess (record R23).
- Hold at FF closes by a few ps or misses by a few ps from run to run
  (R27 +0.6 ps, R28 -3.4 and -7.3 ps), on paths between registers whose
  clocks lie 90 to 120 ps apart, where the global route's hold repair
  stops at its setup margin and the ECO stage, which cannot insert
  cells, has no slower flavour left to swap (record R28).
- The insertion delay of about 860 ps at SS is set by the latest branch,
  to which every other leaf is padded; a shallower tree is a later job
  (specification, section 3.3).

### RTL freeze

The RTL was frozen at commit ab3cf5a, whose RTL and bench are those of
commit a786c1d. Later RTL changes need a reason from a report, a review or a
failing test. Two have been made since. The first, at commits af0febb, 4abefc6 and
8114b45: the enable of the block-root gate, which missed setup by 105.9 ps
at sign-off in run R14 and could not close as a combinational enable under
the tree below the gate (records R08 to R14), is now a register beside the
gate. It takes the value that each term of the enable will have after the
next edge, except that the read ports' term leaves out a response taken in
the same cycle, so the gate passes the same edges as before and one more
after the last response of a burst. The bench, coverage and mutant checks
pass unchanged.

The second, at commit 081e9c8, gates the read ports' `rd<r>_req_ready` and
`rd<r>_rsp_valid` with the exchange reset's second settling flop as well,
so that they stay low from the fall of `exch_rst_n` until the logic leaves
reset for a pulse of any width (specification, section 4). Before it, a
pulse that covered fewer than two `exch_clk` edges let the early reset
rise again before the internal reset asserted: a held response was shown
again and a request taken at the edge at which the logic entered reset
was never answered. The bench's `exch_reset` run now pulses the pin inside
one cycle and across one edge with reads in flight, and fails on the
earlier RTL (commit 4b905a7). Both levels were built again in run R27, and the top again in R28.

## Release 1.0

Release 1.0 is commit e4ecfab's design, built in run R26 (record
`runs/r26_release.rst`):

- `signoff run --release` gives SIGNOFF PASS on `xrf_tile` (28 checks)
  and `xrf_top` (30 checks), with the record check against
  `runs/signoff.csv` (excerpts `runs/excerpts/xrf_tile_r26_release.txt`
  and `xrf_top_r26_release.txt`);
- flat timing, the reset simulation and structure check, the scan shift
  simulations and the targets script pass on the same databases;
- `make handoff` builds the 32 hand-off views from them into
  `build/handoff`, whose manifest names R26 (integration notes, section 7).

To rebuild it: `make signoff SIGNOFF_RECORD=--release` and then `make
handoff` from a checkout of the release commit. From an empty build folder
this takes about 6.5 hours on 15 cores (run R25); the stages repeat exactly
at the pinned thread counts. Figures that rest on the banks' abstract,
typical-only model are marked as estimates throughout.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command
of this machine, which judges every check), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`. The ASAP7
platform files are read where they lie, under `$FLOW_HOME/platforms/asap7`.

## Tests

The test command, which CI runs, is

    make test

It checks the reference model and the generated cases, then, side by side,
runs
`signoff run --only lock,design,bench,coverage` and `--only mutants` at both
levels, takes the tile through placement and the top through synthesis,
runs `signoff run --early` on both levels, holds the placed tile to the
floorplan and scan targets with `checks/floorplan.tcl` (also shown failing
on a damaged copy), and shifts a pattern through every tile scan chain.
With `CORES=12 NUM_THREADS=8` it took 439 s in a clean clone with an empty
HOME (commit 38b12e8), and 662 s at commit 44a5ea8 on the same machine
with nothing else running, and CI, which runs `.ci/run` (the same command,
after installing its packages) on a clean checkout, passed in 485 s at
the landing of that commit. Its parts, each run alone on 3 cores at
commit 35edfda, took 1,462 s one after another: the mutant runs 894 s
(74% of the work, the top's 633 s), tile placement 190 s, the early checks
120 s, the bench 103 s, the scan shift 93 s and the top's synthesis 48 s,
so the mutant runs of both levels set the time on 12 cores.

The full build and sign-off run outside CI, since they take hours:

| Command | What it does |
| --- | --- |
| `make build-final` | both levels from synthesis to the final database, GDS and views, the tile on `TILE_THREADS` (14) and the top on `TOP_THREADS` (12) threads, the counts of the recorded runs |
| `make signoff` | `build-final`, with the tile's `signoff run` and power runs beside the top's build; then the top's `signoff run` beside its power runs of the idle and partial loads and the reset and scan simulations; then flat timing, the measured power of each part and the targets; it fails if any part fails |
| `make reset-check`, `reset-structure-check` | four-state reset simulation in Icarus, and the reset synchronizers' structure in the top netlist |
| `make flat-timing` | both levels' final netlists and parasitics linked flat in OpenSTA, each corner and mode in a session of its own |
| `make targets` | SLVT share, channel widths, summed IR drop at 1.25 times full load, idle and partial-load power ratios |
| `make top-scan-check` | shift simulation of every top chain |
| `make power-workloads` | the top and its eight tiles linked flat at TT with both levels' parasitics, on the gate-level bench's activity over each workload's window, power summed by part |
| `make clock-groups` | clock insertion delay and skew by register group at SS and FF, from the top's final netlist and extraction |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC of both levels in `build/handoff`, with a manifest (integration notes, section 7) |
| `make block-image` | the picture of the block above, from the top's final DEF |

The top's ECO stage takes out a supply via stack where the route stage
leaves a spacing marker against its pads (record R26); `make
supply-trim-damaged` runs that step on the top's routed database with a
made-up marker and a misspelt report line, and passes only if both stop
it.

Each of these has a `-damaged` target (for the scan and reset checks, a
damaged copy within the target) that must fail, except `make signoff`,
which runs the others. From a clean checkout with an empty build folder,
`make signoff` took 6 hours 21 minutes to build both levels and run its
parts on the 15 cores of the current machine (run R25, commit 6dab7f1;
the tile's detailed routing 67 minutes, the top's global route 33 minutes
and detailed routing 95 minutes, the top's sign-off run 74 minutes), and
3 hours 33 minutes on the earlier one (run R18). On the machine of run
R27, the first pass built both levels from an empty build folder in
about 2.5 hours up to the top's sign-off run (the tile's detailed
routing 40 minutes, the top's 48), and the second pass, from the top's
route stage on, took 2 hours 8 minutes with the top's sign-off run
(about 40 minutes) and every part after it. With the stages up to the
top's detailed routing taken from the build cache, it took 3 hours 7
minutes (run R26, commit e4ecfab; the top's sign-off run with `--release`
78 minutes). From the top's tree stage on, R28's first route took 95
minutes of stages (tree 16, global route 23, detailed route 44 minutes)
and 36 minutes of the top's sign-off run with `--release`. `make
handoff` took 16 minutes at 3 threads in R25 and in R26. The stages' keys hold the
checkout's path, so a clone at another path builds every stage again.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench |
| `model/` | Python reference model |
| `tests/cases/` | generated test inputs and expected results, with their generator |
| `constraints/` | SDC of each level by mode |
| `flow/` | Yosys and OpenROAD scripts by stage, driven by `flow/Makefile` |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the locked limits, the generated bump list and `signoff/pending`, the list of open items |
| `designs/` | design description of the hardened tile |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records, pictures and report excerpts |

`build/` holds every generated file and is not committed.
