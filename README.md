# Dingo-XRF

Dingo-XRF is the exchange receive filter and multicast lander of one
processor cluster, built in ASAP7 at 1.0 GHz. Eight instances of one
hardened filter tile (`xrf_tile`) each snoop one 128-bit exchange bus,
correct every word with two (72,64) SEC-DED codes and keep the words that
their match program names. The block top (`xrf_top`) holds the exchange
cycle counter, an 8x8 write crossbar and eight 256x128 landing banks, two
read ports for the compute phase and an AHB-Lite configuration slave.

![The block: tiles, banks, input strips and spine logic, run R18](runs/images/xrf_top_block.png)

The specification is in `doc/`: *Dingo-XRF block specification*
(structure, clocks, timing plan, floorplan, power and test),
*Dingo-XRF interface and programming* (ports, registers and every outcome),
*Dingo-XRF filter tile* (the partition boundary), the design review table and
the integration notes.

## Status

The design is **not signed off**. The RTL is frozen (see below), with one
later change to the block-root gate's enable. Run R18 rebuilt both levels
with one `make signoff` from a clean checkout (commit 35edfda). Run R21
rebuilt the top from its floorplan with a denser M8 and M9 mesh (commit
a780023), and run R22 ran its ECO and final stages and the top's part of
`make signoff` again at commit bb10e49. The filter tile signs off
(SIGNOFF PASS, 28 checks, R21). The top's sign-off run (R22) passes 25
checks, among them setup at every corner, the IR drop, LVS and the goals,
and ends in SIGNOFF FAIL on one shift-mode hold path. The targets script
passes, with the summed drop at 1.25 times full load now 2.149% on VDD and
2.413% on VSS. What is still open, each traced to its cause in records R18
and R21:

- Hold in shift mode at FF: -0.06 ps (sign-off) and -7.9 ps (flat timing)
  at `scan_out[18]`, which tile 4's scan output drives.
- Slew: 27 pins over the limit at SS (worst 552.1 ps) and one over the
  capacitance limit, on drivers too small for their routed nets. Threshold
  swaps took 58 to 27, and an ECO stage that inserts cells has not
  finished in four attempts: the router's first pass over the routed top
  starts from about 800 markers, whatever the edit.
- Port skew: 68.4 ps at SS and 82.5 ps at FF against 50 ps, at the
  always-on and read-port leaves. Their padding chains of LVT cells speed
  up more from SS to FF than the trunk's wires, and delaying them by
  threshold swaps broke a clock gate's setup and a reset's removal (R21).
  Three attempts have missed, and the fix belongs in the tree stage.
- Five router markers and four DRC markers (M4 spacing to VSS where the
  spine's M5 straps end, and at bank 4's pin edge).

Every known miss is listed in `signoff/pending` with its figure.

The following table holds the specification's targets against what has
been measured so far, with the run record (in `runs/`) and the commit of each
figure. Sign-off figures come from the `signoff` command's own extraction.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS with OCV, tile | slack >= 0 | +30.8 ps, sign-off on the routed tile (SIGNOFF PASS) | R18 35edfda |
| Hold at SS and FF, tile | slack >= 0 | +8.7 ps at the worst corner, sign-off | R18 35edfda |
| Setup at SS with OCV, top | slack >= 0 | +3.1 ps, sign-off; flat run +1.5 ps | R22 bb10e49 |
| Hold at SS, TT and FF, top | slack >= 0 | +21.0 ps SS, +22.4 ps TT, +0.3 ps FF functional, -0.06 ps FF shift at `scan_out[18]` (miss), sign-off; flat run +15.7 ps SS, +0.3 ps FF functional, -7.9 ps FF shift at the same port (miss) | R22 bb10e49 |
| Uncertainty 30 ps setup, 8 ps hold; port budgets | as specified | in the SDC of both levels, and 22 ps more at the tile clock pins for the views' missing derate; sign-off sdc check passes | R18; CI, every commit |
| SLVT share | at most 32% of cells | 0.0% routed tile (5 cells), 0.5% routed top (310 cells), 0.1% of the block | R22 bb10e49 |
| Die area | at most 6,400 um2 tile, 126,000 um2 top | 6,307.9 um2 tile, 121,257 um2 top (471.744 x 257.04 um), sign-off goals pass | R18 35edfda |
| Channels between tiles | at most 12 um | 6.048 um | R18 35edfda |
| Static IR drop at 1.25 x full load | at most 3% per rail | 2.149% VDD, 2.413% VSS, summed from the top (1.380%, 1.628%, each within its 1.9% share) and the tile (0.339%, 0.302%); estimate, SRAM abstract model | R22 bb10e49; tile R21 |
| Idle and partial-load power | at most 15% and 40% of full load | 3.2% and 33.4% of 76.81 mW standard-cell power of the block, each tile copy measured from its own activity (`make power-workloads`); estimate | R22 bb10e49 |
| Sustained landing | 8 bank writes per cycle | 8.000 | bench `workload`, a786c1d; sign-off R18 |
| Landing latency | at most 12 cycles | 8 | bench `latency`, a786c1d; sign-off R18 |
| Cells per tile | 22,000 (estimate) | 24,836 routed, 3,704 um2 | R07; R18 |
| Cells at the top | 17,000 (estimate) | 62,584 routed, 8,198 um2, of them 25,492 buffers (1,160 port buffers) | R18 35edfda |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, tile 28 and 19 | R05 a786c1d; CI |
| Coverage | 90% of lines and branches | top 100% lines, 98.1% branches (the test-mode branch of the reset hold's next value is not reached); tile 100% and 100% | CI |

What is closed: the specification, interface and review table; the RTL of
both levels at full size with `ENTRIES` = 31, frozen; the reference model,
the generated cases and the twelve-run bench, which passes with the mutant
and coverage checks in CI; constraints of both modes at both levels; scan
chains stitched by location and their shift simulation, which passes on
both levels' routed databases; the tile from synthesis to GDS and sign-off;
the top from synthesis to GDS and a full sign-off run; the input strips
with a port buffer for each bus input; `make handoff`, which builds the
hand-off views from the final databases (section 7 of the integration
notes); the measured power of every part of the block in each workload
(`make power-workloads`); the clock arrival by register group (`make
clock-groups`); the project's own scripts, each seen to fail on a damaged
input.

What is open: the shift-mode hold of `scan_out[18]` at FF; slew and
capacitance on the routed top, where threshold swaps in the ECO stage take
about half of the misses, and an ECO stage that inserts cells has not
finished in four attempts (records R18 and R21); the port skew, which
three attempts have missed; five router markers and four DRC markers; a
shallower clock tree; the release. `make signoff` exits with an error
while these are open.

### RTL freeze

The RTL was frozen at commit ab3cf5a, whose RTL and bench are those of
commit a786c1d. Later RTL changes need a reason from a report, a review or a
failing test. One has been made since, at commits af0febb, 4abefc6 and
8114b45: the enable of the block-root gate, which missed setup by 105.9 ps
at sign-off in run R14 and could not close as a combinational enable under
the tree below the gate (records R08 to R14), is now a register beside the
gate. It takes the value that each term of the enable will have after the
next edge, except that the read ports' term leaves out a response taken in
the same cycle, so the gate passes the same edges as before and one more
after the last response of a burst. The bench, coverage and mutant checks
pass unchanged.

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
With `CORES=3 NUM_THREADS=2` it took 797 s in a clean clone with an empty
HOME (commit d9fef16), beside a 12-thread flow run. CI, which runs
`.ci/run` (the same command with `CORES=12 NUM_THREADS=8`, after
installing its packages) on a clean checkout, passed in 370 s at the
landing of commit 0ac50b6. Its parts, each run
alone on 3 cores at commit 35edfda, took 1,462 s one after another: the
mutant runs 894 s (74% of the work, the top's 633 s), tile placement 190
s, the early checks 120 s, the bench 103 s, the scan shift 93 s and the
top's synthesis 48 s.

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

Each of these has a `-damaged` target (for the scan and reset checks, a
damaged copy within the target) that must fail, except `make signoff`,
which runs the others. From a clean checkout with an empty build folder,
`make signoff` took 3 hours 33 minutes to build both levels and run its
parts on this machine's 15 cores (run R18, commit 35edfda, in which the
top's partial-load power run did not start; the tile's
detailed routing 38 minutes, the top's global route 44 minutes and
detailed routing 40 minutes, the top's sign-off run 34 minutes). `make
handoff` takes about 3 minutes at `-j3`. The stages' keys hold the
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
