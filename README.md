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

The design is **not signed off**. The RTL is frozen (see below), with one
later change to the block-root gate's enable. The filter tile is routed to
GDS with no router marker, and its full sign-off run, on the RTL before that
change, ends in SIGNOFF PASS (records R09 and R13). The top was rebuilt from
synthesis in run R15 with the registered enable, larger hold margins, a
shift-mode hold repair at global route and a power grid kept clear of the
left edge's pins. The router left 2 markers after five iterations (R14:
115). The top's full sign-off run, in both modes at SS, TT and FF, ends in
SIGNOFF FAIL with 22 checks passed and five open. DRC failed only on its
spent pending row, now removed, and the levels check because the tile's
sign-off run predates the RTL change (record R15). The block-root gate's
enable, which missed by 105.9 ps in R14, now meets timing. Setup misses by
69.9 ps from `xs_sync`, through two hold buffers that no hold check needs,
and by up to 35.1 ps across the crossbar channel. Hold misses by 10.5 ps at
FF, and in shift mode by 100.8 ps from five scan inputs that reach their
first flops with no buffer. A timing ECO on the routed database stopped in
the resizer (RSZ-0074) and is not part of the flow yet. Every known miss is
listed in `signoff/pending` with its figure.

The following table holds the specification's targets against what has
been measured so far, with the run record (in `runs/`) and the commit of each
figure. Sign-off figures come from the `signoff` command's own extraction.
R15's top was built from synthesis to the route stage at commit f250a91
(RTL of 8114b45) and through the ECO and final stages at 43a831a.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS with OCV, tile | slack >= 0 | +29.3 ps, sign-off on the routed tile (SIGNOFF PASS) | R09 ab73f93; R13 e36048e |
| Hold at SS and FF, tile | slack >= 0 | +15.8 ps SS, +8.6 ps FF, sign-off | R09 ab73f93; R13 e36048e |
| Setup at SS with OCV, top | slack >= 0 | -69.9 ps, sign-off on the routed top (44 endpoints, from `xs_sync` and across the crossbar channel); the block-root gate enable meets it (+20.8 ps, flow extraction); flat run -59.5 ps into tile 3 | R15 43a831a |
| Hold at SS and FF, top | slack >= 0 | +0.2 ps SS, +12.3 ps TT, -10.5 ps FF, sign-off; shift mode -100.8 ps SS from five scan inputs; flat run -31.8 ps SS, -25.4 ps FF into the tiles' bus capture | R15 43a831a |
| Uncertainty 30 ps setup, 8 ps hold; port budgets | as specified | in the SDC of both levels; sign-off sdc check passes | R09; R14; CI, every commit |
| SLVT share | at most 32% of cells | 0.0% routed tile (5 cells), 0.2% routed top (110 cells); 0.1% of the block in R14, not rerun on R15 | R13; R15 43a831a |
| Tile starting utilization | 58% | 58.0% of the placeable core | R02 6dc6fc4 |
| Channels between tiles | at most 12 um | 6.048 um | R04 5beca2d; R14 |
| Static IR drop at 1.25 x full load | at most 3% per rail | 2.443% VDD, 2.212% VSS in R14, summed from the top (1.615%, 1.467%) and the tile (0.339%, 0.302%); R15's top alone 1.635% and 1.774% at full load against its 1.9%, sum not rerun; estimate, SRAM abstract model | R13 e36048e; R14 14d64b3; R15 43a831a |
| Idle and partial-load power | at most 15% and 40% of full load | 2.1% and 31.0% of 72.36 mW standard-cell power of the block; estimate | R14 14d64b3 |
| Sustained landing | 8 bank writes per cycle | 8.000 | bench `workload`, a786c1d; sign-off R14 |
| Landing latency | at most 12 cycles | 8 | bench `latency`, a786c1d; sign-off R14 |
| Cells per tile | 22,000 (estimate) | 24,836 routed, 3,704 um2 | R07; R13 |
| Cells at the top | 17,000 (estimate) | 55,972 routed, 7,539 um2, of them 18,881 buffers | R15 43a831a |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, tile 28 and 19 | R05 a786c1d; CI f250a91 |
| Coverage | 90% of lines and branches | top 100% lines, 98.1% branches (the test-mode branch of the reset hold's next value is not reached); tile 100% and 100% | CI f250a91 |

What is closed: the specification, interface and review table; the RTL of
both levels at full size with `ENTRIES` = 31, frozen; the reference model,
the generated cases and the twelve-run bench, which passes with the mutant
and coverage checks in CI; constraints of both modes at both levels; scan
chains stitched by location and their shift simulation, which passes on
both levels' routed databases; the tile from synthesis to GDS and sign-off;
the top from synthesis to GDS and a full sign-off run (R15), with no DRC
marker in the 250 of 1,248 windows that the deck ran on; the block-root
gate's enable; the project's own
scripts (four-state reset simulation, which passes on both routed
netlists, reset structure check, flat timing across the hierarchy, SLVT
share and channel widths, summed IR drop, idle and partial-load power
ratios), each seen to fail on a damaged input.

What is open: setup from `xs_sync`, whose hold buffers the shift-mode
hold pass put on paths that functional setup needs, and across the
crossbar channel; hold at FF into the landed-word counters; shift hold
from five scan inputs that have no buffer; the 1,160 exchange bus inputs,
which reach the tile pins with no buffer; slew on 30 pins; port skew and
clock slew on a few clock pins; the two router markers next to bank 4;
a timing ECO on the routed database that does not stop in the resizer
(record R15); the tile's sign-off run, to be repeated on the changed RTL;
flat timing across the tile boundary; the summed IR drop and the power
ratios, not rerun on R15's databases;
the other items in `signoff/pending`; and `make signoff` from a clean
checkout, which has not been run and takes about 7.5 hours.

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
