# Dingo-XRF

Dingo-XRF is the exchange receive filter and multicast lander of one
processor cluster, built in ASAP7 at 1.0 GHz. Eight instances of one
hardened filter tile (`xrf_tile`) each snoop one 128-bit exchange bus,
correct every word with two (72,64) SEC-DED codes and keep the words that
their match program names. The block top (`xrf_top`) holds the exchange
cycle counter, an 8x8 write crossbar and eight 256x128 landing banks, two
read ports for the compute phase and an AHB-Lite configuration slave.

![The block: tiles, banks, input strips and spine logic, run R29 (R28's second route draws the same picture)](runs/images/xrf_top_block_r28.png)

The specification is in `doc/`: *Dingo-XRF block specification*
(structure, clocks, timing plan, floorplan, power and test),
*Dingo-XRF interface and programming* (ports, registers and every outcome),
*Dingo-XRF filter tile* (the partition boundary), the design review table and
the integration notes.

## Status

Both levels are **signed off** with the read ports' fix for a short
exchange reset pulse (RTL at commit 081e9c8, section RTL freeze below).
Run R29 (record `runs/r29_capture_clock.rst`) ran `make signoff
SIGNOFF_RECORD=--release` at commit 4d20d99 and exited 0:

- `signoff run --release` gives SIGNOFF PASS on `xrf_tile` (28 checks)
  and on `xrf_top` (30 checks);
- flat timing, the four-state reset simulation (66 passed), the reset
  structure check, the scan shift simulations of the tile's 4 and the
  top's 40 chains, the measured power of each part and the targets script
  pass on the same databases.

This is release 1.1 (below). Its top is run R28's second route (commit
39c96c9; record `runs/r28_free_leaves.rst`), whose tree stage balances the
free clock leaves at SS and FF and which missed hold at FF by 7.3 ps at one
endpoint, `u_phase.run` to `u_phase.count[15]`. R29's ECO stage makes the
capture clock of such an endpoint earlier by threshold swaps on its clock
path, where the registers below keep their margins, and took that hold to
+3.3 ps.

The top's ECO stage takes out a supply via stack where the route stage
leaves a spacing marker against its pads, and checks the window with the
router's rule checker before and after (`flow/scripts/supply_trim.tcl`;
`make supply-trim-damaged` shows it stopping on bad marker reports). It
cleared R25's one marker in R26; R27's second route and both of R28's
routes left no marker, so it did nothing there or in R29. The step stays in the stage, since its cause, M5 straps
off the M3 track grid, is still in the grid (records R23 and R26); it acts
only on markers of that class.

The following table holds the specification's targets against what has
been measured, with the run record (in `runs/`) and the commit of each
figure: run R29 for the released design, R27 where R29 did not measure
(the tile, whose inputs are unchanged since R27), and earlier runs where
neither did. Sign-off figures come from the `signoff` command's own
extraction.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS with OCV, tile | slack >= 0 | +30.8 ps, `signoff run --release` (SIGNOFF PASS), the routed tile of R27 | R29 ec72d48 |
| Hold at SS and FF, tile | slack >= 0 | +15.7 ps SS, +10.2 ps TT, +8.7 ps FF, sign-off | R29 ec72d48 |
| Setup at SS with OCV, top | slack >= 0 | +13.3 ps, `signoff run --release` (SIGNOFF PASS) | R29 4d20d99 |
| Hold at SS, TT and FF, top | slack >= 0 | +10.6 ps SS, +16.7 ps TT, +3.3 ps FF, both modes, sign-off | R29 4d20d99 |
| Port skew, top | at most 50 ps from the clock's mean | 35.7 ps SS, 26.5 ps TT, 27.6 ps FF, sign-off | R29 4d20d99 |
| Uncertainty 30 ps setup, 8 ps hold; port budgets | as specified | in the SDC of both levels, and 22 ps more at the tile clock pins and on the tile scan outputs' hold for the views' missing derate; sign-off sdc check passes | R26; CI, every commit |
| SLVT share | at most 32% of cells | 0.0% routed tile (5 cells), 1.4% routed top (897 cells), 0.4% of the block | R29 4d20d99 |
| Die area | at most 6,400 um2 tile, 126,000 um2 top | 6,307.9 um2 tile, 121,257 um2 top (471.744 x 257.04 um), sign-off goals pass | R29 4d20d99 (floorplan of R18) |
| Channels between tiles | at most 12 um | 6.048 um | R29 4d20d99 |
| Static IR drop at 1.25 x full load | at most 3% per rail | 2.053% VDD, 2.104% VSS, summed from the top (1.303%, 1.381%, each within its 1.9% share) and the tile (0.339%, 0.302%); estimate, SRAM abstract model | R29 4d20d99 |
| Idle and partial-load power | at most 15% and 40% of full load | 4.1% and 33.8% of 80.95 mW standard-cell power of the block, each tile copy measured from its own activity (`make power-workloads`); estimate | R29 4d20d99 |
| Sustained landing | 8 bank writes per cycle | 8.000 | bench `workload`, a786c1d; sign-off R29 |
| Landing latency | at most 12 cycles | 8 | bench `latency`, a786c1d; sign-off R29 |
| Cells per tile | 22,000 (estimate) | 24,836 routed, 3,704 um2 | R07; R27 |
| Cells at the top | 17,000 (estimate) | 64,499 routed, 8,595 um2, of them 27,404 buffers | R29 4d20d99 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, tile 28 and 19 | R05 a786c1d; CI |
| Coverage | 90% of lines and branches | top 100% lines, 98.1% branches (the test-mode branch of the reset hold's next value is not reached); tile 100% and 100% | CI |

What is closed: the specification, interface and review table; the RTL of
both levels at full size with `ENTRIES` = 31, frozen; the reference model,
the generated cases and the twelve-run bench, which passes with the mutant
and coverage checks in CI; constraints of both modes at both levels; scan
chains stitched by location and their shift simulation, which passes on
both levels' routed databases; both levels from synthesis to GDS and
`signoff run --release` with the reset fix in R29 (release 1.1); the
input strips with a port buffer for each bus input; `make handoff`, which
builds the hand-off views from the final databases (section 6 of the
integration notes), built from R29; the
measured power of every part of the block in each workload (`make
power-workloads`); the clock arrival by register group (`make
clock-groups`); the project's own scripts, each seen to fail on a damaged
input.

What is open: nothing in `signoff/pending`. The following weaknesses of
the flow stand, which a later run may meet:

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
  (R27 +0.6 ps, R28 -3.4 and -7.3 ps, R29 +3.3 ps), on paths between
  registers whose clocks lie 90 to 120 ps apart, where the global route's
  hold repair stops at its setup margin. The ECO stage's capture clock
  swaps closed R28's second route (record R29), but they end at the first
  trunk cell and at the setup of the registers below, and R29's walk
  stopped 1.7 ps short of the stage's 5 ps margin; a wider miss, or one
  whose capture registers have no setup to spare, would need a delay cell
  that the stage cannot insert.
- The bench judges `ahb_hreadyout` low in every fabric reset after the
  first, but not during the power-on reset. Its check that the slave is
  ready from the first cycle out of reset until a transfer is taken has
  failed on a design fault only in that first cycle: after every later
  reset a waiting transfer is taken there, and the later cycles were
  seen to fail only on a forced low in a scratch copy of the bench.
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
earlier RTL (commit 4b905a7). Both levels were built again in run R27, the
top again from its tree stage in R28, and both signed off with it in R29.

## Releases

Release 1.1 is the design of run R29, with the read ports' reset fix
(record `runs/r29_capture_clock.rst`):

- `make signoff SIGNOFF_RECORD=--release` at commit 4d20d99 exited 0.
  `signoff run --release` gives SIGNOFF PASS on `xrf_tile` (28 checks)
  and `xrf_top` (30 checks), with the record check against
  `runs/signoff.csv` (excerpts `runs/excerpts/xrf_tile_r29_release.txt`
  and `xrf_top_r29_release.txt`), whose top rows a `--record` run on the
  same databases then wrote again;
- flat timing, the reset simulation and structure check, the scan shift
  simulations and the targets script pass on the same databases;
- `make handoff` builds the 32 hand-off views from them into
  `build/handoff`, whose manifest names R29 (integration notes, section 6).

R29's build folder held R28's second route (commit 39c96c9) and R27's
tile, so its stages up to the top's route were taken from it by their
keys. A checkout of commit 4d20d99 holds every input of those stages, and
the stages have repeated exactly at the pinned thread counts in earlier
runs (R25 to R27), but R29's top was not built again from an empty folder.

Commits a16e942 and 346fbd6, after the release, add a bench check (the
slave's `ahb_hreadyout` is high from the first cycle out of every fabric
reset) and the top's planted fault, and change no RTL, constraint or flow
file. On them `make test` passes in a clean clone, with the mutant counts of
the table above, and the new bench passes `signoff run --only gatesim` on
the top's synthesized netlist from three random starts and from all ones.
The gate-level runs on the routed netlist and the full sign-off were not
run again, since no routed database of R29 was in the build folder.

Release 1.0 is commit e4ecfab's design, built in run R26 (record
`runs/r26_release.rst`), signed off at both levels in the same way. Its RTL
predates the reset fix: its read ports can take a read that is never
answered and show an old response again after an `exch_rst_n` pulse that
covers fewer than two `exch_clk` edges.

To rebuild a release: `make signoff SIGNOFF_RECORD=--release` and then
`make handoff` from a checkout of its commit. From an empty build folder
this takes about 6.5 hours on 15 cores (run R25). Figures that rest on the
banks' abstract, typical-only model are marked as estimates throughout.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command
of this machine, which judges every check), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`. The ASAP7
platform files are read where they lie, under `$FLOW_HOME/platforms/asap7`.

## Tests

The test command, which CI runs, is

    make test

It checks the reference model and the generated cases, and plants each
fault of the top's configuration (`tests/faults/`) in a copy of the project
with `signoff run --only faults`, which fails unless the bench item that the
fault names goes from pass to fail. Then, side by side, it runs
`signoff run --only lock,design,bench,coverage` and `--only mutants` at both
levels, takes the tile through placement and the top through synthesis,
runs `signoff run --early` on both levels, holds the placed tile to the
floorplan and scan targets with `checks/floorplan.tcl` (also shown failing
on a damaged copy), and shifts a pattern through every tile scan chain.
With `CORES=12 NUM_THREADS=8` it took 441 s in a clean clone with an empty
HOME at commit 346fbd6 on the current machine (the faults check 48 s of
it). On an earlier machine it took 439 s at commit 38b12e8 and 662 s at
commit 44a5ea8 with nothing else running, and CI, which runs `.ci/run` (the same command,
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
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF and SDC of both levels in `build/handoff`, with a manifest (integration notes, section 6) |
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
handoff` took 16 minutes at 3 threads in R25 and in R26. In R29, with
the top's ECO and final stages run again and every other stage taken from
the build folder, `make signoff` took 1 hour 29 minutes: the tile's
sign-off and power runs 31 minutes, beside the top's two stages, then the
top's sign-off run 34 minutes. The stages' keys hold the
checkout's path, so a clone at another path builds every stage again.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench |
| `model/` | Python reference model |
| `tests/cases/` | generated test inputs and expected results, with their generator |
| `tests/faults/` | patches that plant faults for the top's `faults` check |
| `constraints/` | SDC of each level by mode |
| `flow/` | Yosys and OpenROAD scripts by stage, driven by `flow/Makefile` |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the locked limits, the generated bump list and `signoff/pending`, the list of open items |
| `designs/` | design description of the hardened tile |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records, pictures and report excerpts |

`build/` holds every generated file and is not committed.
