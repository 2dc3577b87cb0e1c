# Dingo-XRF

Dingo-XRF is the exchange receive filter and multicast lander of one
processor cluster, built in ASAP7 at 1.0 GHz. Eight instances of one
hardened filter tile (`xrf_tile`) each snoop one 128-bit exchange bus,
correct every word with two (72,64) SEC-DED codes and keep the words that
their match program names. The block top (`xrf_top`) holds the exchange
cycle counter, an 8x8 write crossbar and eight 256x128 landing banks, two
read ports for the compute phase and an AHB-Lite configuration slave.

![Placed filter tile, run R02](runs/images/xrf_tile_place.png)

The specification is in `doc/`: *Dingo-XRF block specification*
(structure, clocks, timing plan, floorplan, power and test),
*Dingo-XRF interface and programming* (ports, registers and every outcome),
*Dingo-XRF filter tile* (the partition boundary), the design review table and
the integration notes.

## Status

The design is **not signed off**. The RTL, the reference model and the
bench are complete at full size, and both levels are taken through
placement. Clock trees, routing, GDS and the full sign-off runs are open.

The following table holds the specification's targets against what has
been measured so far, with the run record (in `runs/`) and the commit of each
figure. Timing before sign-off uses the flow's own parasitic estimates.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup at SS with OCV, tile | slack >= 0 | +139.9 ps placed, ideal clocks; +58.4 ps after the clock tree | R02 6dc6fc4; R04 27b5a22 |
| Setup at SS with OCV, top | slack >= 0 | +45.2 ps placed, ideal clocks | R04 5beca2d |
| Hold at SS and FF | slack >= 0 | tile after the clock tree +20.8 ps SS, +8.9 ps FF; top not run | R04 27b5a22 |
| Setup and hold with extracted parasitics (sign-off) | slack >= 0 | not run | |
| Uncertainty 30 ps setup, 8 ps hold; port budgets | as specified | in the SDC of both levels; `signoff --early` sdc check passes | CI, every commit |
| SLVT share | at most 32% of cells | 0.0% tile, 0.0% top | R04 |
| Tile starting utilization | 58% | 58.0% of the placeable core | R02 6dc6fc4 |
| Channels between tiles | at most 12 um | 6.048 um | R04 5beca2d |
| Static IR drop at 1.25 x full load | at most 3% per rail | not run | |
| Idle and partial-load power | at most 15% and 40% of full load | not run | |
| Sustained landing | 8 bank writes per cycle | 8.000 | bench `workload`, a786c1d |
| Landing latency | at most 12 cycles | 8 | bench `latency`, a786c1d |
| Cells per tile | 22,000 (estimate) | 22,034 placed, 24,784 after the clock tree | R02 6dc6fc4; R04 27b5a22 |
| Cells at the top | 17,000 (estimate) | 42,090 placed | R04 5beca2d |
| Mutants caught | 26 of 30, 14 of 20 | top 29 and 19, tile 28 and 19 | R05 a786c1d |

What is closed: the specification, interface and review table; the RTL of
both levels at full size with `ENTRIES` = 31; the reference model, the
generated cases and the twelve-run bench, which passes with the mutant check
in CI; constraints of both modes at both levels; the flow through placement
with scan chains stitched by location, and the tile's clock tree; the
floorplan, scan and shift-simulation checks.

What is open: routing, GDS and views of the tile and the top, the sign-off
runs in full, the four-state reset simulation, flat timing across the
hierarchy, the SLVT, IR and power-ratio scripts, coverage, and the cell
count of the top, which is about 2.5 times the specification's estimate
because of the crossbar's pipeline registers (run record R04).

## Tools

The project needs these tools on the path: `signoff` (the sign-off command
of this machine, which judges every check), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and `jq`. The ASAP7
platform files are read where they lie, under `$FLOW_HOME/platforms/asap7`.

## Tests

The test command, which CI runs, is

    make test

It checks the reference model and the generated cases, runs
`signoff run --only lock,design,bench,mutants` at both levels, takes the tile
through placement and the top through synthesis, runs `signoff run --early`
on both levels, and holds the placed tile to the floorplan and scan targets
with `checks/floorplan.tcl`, which is also shown failing on a damaged copy.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench, and `tb/pending` for bench misses |
| `model/` | Python reference model |
| `tests/cases/` | generated test inputs and expected results, with their generator |
| `constraints/` | SDC of each level by mode |
| `flow/` | Yosys and OpenROAD scripts by stage, driven by `flow/Makefile` |
| `checks/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration, the locked limits and `signoff/pending` |
| `designs/` | design description of the hardened tile |
| `doc/` | specification, interface, review table and integration notes |
| `runs/` | run table, run records, pictures and report excerpts |

`build/` holds every generated file and is not committed.
