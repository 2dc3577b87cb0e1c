# Dingo-XRF

Dingo-XRF is the exchange receive filter and multicast lander of one
processor cluster, built in ASAP7 at 1.0 GHz. Eight instances of one
hardened filter tile (`xrf_tile`) each snoop one 128-bit exchange bus,
correct every word with two (72,64) SEC-DED codes and keep the words that
their match program names. The block top (`xrf_top`) holds the exchange
cycle counter, an 8x8 write crossbar and eight 256x128 landing banks, two
read ports for the compute phase and an AHB-Lite configuration slave.

![Routed filter tile, run R07](runs/images/xrf_tile_final.png)

The specification is in `doc/`: *Dingo-XRF block specification*
(structure, clocks, timing plan, floorplan, power and test),
*Dingo-XRF interface and programming* (ports, registers and every outcome),
*Dingo-XRF filter tile* (the partition boundary), the design review table and
the integration notes.

## Status

The design is **not signed off**. The RTL is frozen (see below). The filter
tile is routed to GDS with no router marker, and its full sign-off run
ends in SIGNOFF PASS (records R09 and R13: the tile was rebuilt from an
empty build folder with the same figures). The top is routed to GDS, and
its first full sign-off run, in both modes at SS, TT and FF, ends in
SIGNOFF FAIL with 22 checks passed and six open, ir and record having
failed only on pending rows with nothing left under them, which are now
removed (record R14). The router
left 115 markers after five iterations, 111 of them at the left side's
pins against the power grid's edge straps, which the grid now keeps clear
for the next build. Setup misses by 105.9 ps on the block-root gate's
enable, and hold by up to 19.7 ps at the read port inputs and out of
tile 7. The static drop, the summed drop of both levels and the idle and
partial-load power ratios are within their limits. Every known miss is
listed in `signoff/pending` with its figure.

The following table holds the specification's targets against what has
been measured so far, with the run record (in `runs/`) and the commit of each
figure. Sign-off figures come from the `signoff` command's own extraction.
R14's database is R13b's global route (commit 1a56dd0), routed at commit
cfe0f0e and finished at 14d64b3.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS with OCV, tile | slack >= 0 | +29.3 ps, sign-off on the routed tile (SIGNOFF PASS) | R09 ab73f93; R13 e36048e |
| Hold at SS and FF, tile | slack >= 0 | +15.8 ps SS, +8.6 ps FF, sign-off | R09 ab73f93; R13 e36048e |
| Setup at SS with OCV, top | slack >= 0 | -105.9 ps, sign-off on the routed top (block-root gate enable, 6 endpoints); the same in the flat run | R14 14d64b3 |
| Hold at SS and FF, top | slack >= 0 | -19.7 ps SS, -14.8 ps TT, -19.5 ps FF, sign-off; flat run -26.4 ps SS, -35.6 ps FF | R14 14d64b3 |
| Uncertainty 30 ps setup, 8 ps hold; port budgets | as specified | in the SDC of both levels; sign-off sdc check passes | R09; R14; CI, every commit |
| SLVT share | at most 32% of cells | 0.0% routed tile (5 cells), 0.2% routed top (86 cells), 0.1% of the block | R13; R14 |
| Tile starting utilization | 58% | 58.0% of the placeable core | R02 6dc6fc4 |
| Channels between tiles | at most 12 um | 6.048 um | R04 5beca2d; R14 |
| Static IR drop at 1.25 x full load | at most 3% per rail | 2.443% VDD, 2.212% VSS, summed from the top (1.615%, 1.467%) and the tile (0.339%, 0.302%); estimate, SRAM abstract model | R13 e36048e; R14 14d64b3 |
| Idle and partial-load power | at most 15% and 40% of full load | 2.1% and 31.0% of 72.36 mW standard-cell power of the block; estimate | R14 14d64b3 |
| Sustained landing | 8 bank writes per cycle | 8.000 | bench `workload`, a786c1d; sign-off R14 |
| Landing latency | at most 12 cycles | 8 | bench `latency`, a786c1d; sign-off R14 |
| Cells per tile | 22,000 (estimate) | 24,836 routed, 3,704 um2 | R07; R13 |
| Cells at the top | 17,000 (estimate) | 51,672 routed, 7,087 um2, of them 14,634 buffers | R14 14d64b3 |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, tile 28 and 19 | R05 a786c1d |
| Coverage | 90% of lines and branches | top 100% lines, 98.6% branches; tile 100% and 100% | CI, ab73f93 |

What is closed: the specification, interface and review table; the RTL of
both levels at full size with `ENTRIES` = 31, frozen; the reference model,
the generated cases and the twelve-run bench, which passes with the mutant
and coverage checks in CI; constraints of both modes at both levels; scan
chains stitched by location and their shift simulation, which passes on
both levels' routed databases; the tile from synthesis to GDS and sign-off;
the top from synthesis to GDS and a full sign-off run; the project's own
scripts (four-state reset simulation, which passes on both routed
netlists, reset structure check, flat timing across the hierarchy, SLVT
share and channel widths, summed IR drop, idle and partial-load power
ratios), each seen to fail on a damaged input.

What is open: the block-root gate's enable, which misses setup by 105.9 ps;
hold at the top's ports, since the flow's estimates put the clock tree
232 ps later on average than the extraction does at SS, and its port
reference about 180 ps later, so that its hold repair leaves the inputs
short (record R14); the router's markers and the DRC and LVS faults at the left edge,
which the grid change should remove at the next build; slew after
routing; the other items in `signoff/pending`; and `make signoff` from a
clean checkout, which has not been run and takes about 7.5 hours.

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

It checks the reference model and the generated cases, runs
`signoff run --only lock,design,bench,coverage` and `--only mutants` at both
levels, takes the tile through placement and the top through synthesis,
runs `signoff run --early` on both levels, holds the placed tile to the
floorplan and scan targets with `checks/floorplan.tcl` (also shown failing
on a damaged copy), and shifts a pattern through every tile scan chain.

The full build and sign-off run outside CI, since they take hours:

| Command | What it does |
| --- | --- |
| `make build-final` | both levels from synthesis to the final database, GDS and views, the tile on `TILE_THREADS` (10) and the top on `TOP_THREADS` (12) threads, the counts of the recorded runs |
| `make signoff` | `build-final`, then `signoff run` on the tile and the top, the power runs of the idle and partial loads, and the project's own scripts |
| `make reset-check`, `reset-structure-check` | four-state reset simulation in Icarus, and the reset synchronizers' structure in the top netlist |
| `make flat-timing` | both levels' final netlists and parasitics linked flat in OpenSTA, each corner and mode in a session of its own |
| `make targets` | SLVT share, channel widths, summed IR drop at 1.25 times full load, idle and partial-load power ratios |
| `make top-scan-check` | shift simulation of every top chain |

Each of these has a `-damaged` target (for the scan and reset checks, a
damaged copy within the target) that must fail. `make signoff` has not
been run from a clean checkout yet.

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
