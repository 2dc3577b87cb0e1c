# Dingo-XRF

Dingo-XRF is the exchange receive filter and multicast lander of one
processor cluster, built in ASAP7 at 1.0 GHz. Eight instances of one
hardened filter tile (`xrf_tile`) each snoop one 128-bit exchange bus,
correct every word with two (72,64) SEC-DED codes and keep the words that
their match program names. The block top (`xrf_top`) holds the exchange
cycle counter, an 8x8 write crossbar and eight 256x128 landing banks, two
read ports for the compute phase and an AHB-Lite configuration slave.

![The block: tiles, banks, input strips and spine logic, run R17](runs/images/xrf_top_block.png)

The specification is in `doc/`: *Dingo-XRF block specification*
(structure, clocks, timing plan, floorplan, power and test),
*Dingo-XRF interface and programming* (ports, registers and every outcome),
*Dingo-XRF filter tile* (the partition boundary), the design review table and
the integration notes.

## Status

The design is **not signed off**. The RTL is frozen (see below), with one
later change to the block-root gate's enable. The filter tile signs off
(SIGNOFF PASS, 28 checks, run R17 on R16's tile). The top was rebuilt in
run R17 with an input strip of rows along each outer die edge, where each
of the 1,160 exchange bus inputs now has its own port buffer, and with a
fix at the cause of each of R16's other misses. Its full sign-off run ends
in SIGNOFF FAIL with 22 checks passed, and, recorded with R17's pending
rows (`runs/signoff.csv`), in SIGNOFF OPEN. The port buffer item, the clock slew
at TT and the die area goal now pass, but R17 is worse than R16 in other
classes, each traced to its cause in record R17:

- Hold misses by 73.5 ps at SS on the bus inputs into tile 1, and setup by
  3.3 ps into tile 0, because the tile clock pins spread over 118.8 ps at
  SS after routing (42.3 ps in R16).
- 93 router markers, one LVS short and 14 DRC markers lie on M5 at the
  die edge, where bus ports placed on the columns of the grid's M5 straps
  meet VDD in the strips.
- Port skew is 87 ps at SS against 50 ps, at an always-on register.
- The top's VSS drop is 2.105% against its 1.9% share, and 38 pins miss
  the slew limit at SS.

Every known miss is listed in `signoff/pending` with its figure. `make
signoff` was run in a clean clone of commit f6dc8c2, reusing R16's tile
stages; it stopped at the top's ECO stage (fixed in commit 01ea4df), and
its remaining parts were run on the built stages at 01ea4df (record R17).

The following table holds the specification's targets against what has
been measured so far, with the run record (in `runs/`) and the commit of each
figure. Sign-off figures come from the `signoff` command's own extraction.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS with OCV, tile | slack >= 0 | +30.8 ps, sign-off on the routed tile (SIGNOFF PASS) | R17 f6dc8c2 (tile of R16) |
| Hold at SS and FF, tile | slack >= 0 | +8.7 ps at the worst corner, sign-off | R17 f6dc8c2 |
| Setup at SS with OCV, top | slack >= 0 | -3.3 ps at xb0_check[6] into tile 0 (one endpoint), sign-off; flat run -31.9 ps into tile 7's configuration write data register | R17 01ea4df |
| Hold at SS, TT and FF, top | slack >= 0 | -73.5 ps SS, -54.7 ps TT, -40.7 ps FF on the bus inputs into the tile pins, both modes, sign-off; flat run -83.3 ps SS, -73.8 ps FF into tile 1's bus capture | R17 01ea4df |
| Uncertainty 30 ps setup, 8 ps hold; port budgets | as specified | in the SDC of both levels, and 22 ps more at the tile clock pins for the views' missing derate; sign-off sdc check passes | R17; CI, every commit |
| SLVT share | at most 32% of cells | 0.0% routed tile (5 cells), 1.3% routed top (756 cells), 0.3% of the block | R17 752c47d |
| Die area | at most 6,400 um2 tile, 126,000 um2 top | 6,307.9 um2 tile, 121,257 um2 top (471.744 x 257.04 um), sign-off goals pass | R17 f6dc8c2 |
| Channels between tiles | at most 12 um | 6.048 um | R17 |
| Static IR drop at 1.25 x full load | at most 3% per rail | 2.619% VDD, 3.009% VSS (over), summed from the top (1.756%, 2.105%) and the tile (0.339%, 0.302%); the top's VSS drop is over its own 1.9% share; estimate, SRAM abstract model | R17 752c47d |
| Idle and partial-load power | at most 15% and 40% of full load | 2.4% and 33.0% of 73.41 mW standard-cell power of the block, each tile copy measured from its own activity (`make power-workloads`); estimate | R17 752c47d |
| Sustained landing | 8 bank writes per cycle | 8.000 | bench `workload`, a786c1d; sign-off R17 |
| Landing latency | at most 12 cycles | 8 | bench `latency`, a786c1d; sign-off R17 |
| Cells per tile | 22,000 (estimate) | 24,836 routed, 3,704 um2 | R07; R17 |
| Cells at the top | 17,000 (estimate) | 60,080 routed, 7,944 um2, of them 22,989 buffers (1,160 port buffers) | R17 01ea4df |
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

What is open: the tile clock pin balance after routing, which sets the bus
hold and setup window; the bus ports on the M5 strap columns; the port skew
of the always-on registers; the top's VSS drop; slew on 38 pins; an ECO
stage that inserts cells with an incremental route (a trial rerouted the
whole die, record R17); flat timing; the release. `make signoff` exits with
an error while these are open.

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
On 3 cores with 2 threads a run it took 839 s in a clean clone with an empty
HOME (commit 24eb7c7), against 1,250 s with its parts one after another.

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
`make signoff` took 2 hours 41 minutes to build both levels and run both
sign-off runs on this machine's 15 cores (run R16, commit 60f2ff4; the
tile's detailed routing 33 minutes, the top's 42 minutes, the top's
sign-off run 33 minutes); with the stages already built, all of its parts
took 1 hour 16 minutes (commit 2d11cd2). In run R17 the top's build
from its floorplan took 1 hour 52 minutes on 10 threads (global route 46
minutes, detailed routing 49), and its sign-off run 33 minutes. `make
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
