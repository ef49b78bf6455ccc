# Twine-LU panel factorization engine

Twine-LU factors an FP32 panel of up to 256 rows by 64 columns with partial pivoting, for one of the 32 engines of an HPC accelerator. It is hardened in ASAP7 at 800 MHz in two levels: the systolic tile `lu_tile` (a 2x2 group of BF16-multiply, FP32-accumulate processing elements) is placed 16 times as a 4x4 array under the top `lu_engine`, which holds eight 256x256 SRAM banks, the recursion sequencer, pivot search, reciprocal, operand feeders, write-back, two 256-bit streams and a register ring on its own clock. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the integration notes in [doc/integration.rst](doc/integration.rst).

![Placed top, lu_engine](doc/images/lu_engine_place.png)

The design is **not signed off**. It has been synthesized and placed at both levels; clock trees, routing, GDS and the full sign-off run are open.

## Targets and measured results

Each figure names its run (listed in [runs/README.rst](runs/README.rst)) and the commit it was built from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Streamed Schur update, 256x32 by 32x32 | at most 4,600 cycles | 4,209 cycles | func-1, 1302139 |
| Sustained array rate | 64 MACs a cycle | 64.00 | func-1, 1302139 |
| Pivot turnaround, every leaf column of a 256x64 panel | at most 24 cycles | 16 cycles on all 64 columns | ci-1, 8595e03 |
| Bench results against the model | bit-exact | tile 4 runs and top 11 runs pass | tile-mut-1, eb9cc51 and func-1, 1302139 |
| Mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 control (29 of 30 with --seed 2) | ci-2, 1302139; tile-mut-1, eb9cc51 |
| Mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 control (28 of 30 and 19 of 20 with --seed 2) | ci-2 and engine-mut-3, 1302139 |
| Core clock, tile placed at SS (ideal clocks) | WNS no worse than -62 ps at placement, 0 at sign-off | +5.7 ps, TNS 0 | tile-place-2, eb9cc51 |
| Core clock, top placed at SS (ideal clocks) | 0 at sign-off | -145.7 ps, TNS -1.93 ns | engine-place-5, 052ab49 |
| Hold at placement, before repair | 0 at sign-off | tile -68.0 ps, top -134.1 ps | tile-place-2, engine-place-5 |
| Tile utilization and shape | 58%, near-square | 58.2%, 53.2 x 53.5 um | tile-place-2, eb9cc51 |
| Channels between tiles | at most 12 um | 10.09 um widest | engine-place-5, 052ab49 |
| M6 kept free for the top | one third of the tile's tracks | 278 of 835 tracks in 8 bands | tile-place-2, eb9cc51 |
| SLVT share | at most 32% of cells | tile 10.7%, top 2.7% | tile-place-2, engine-place-5 |
| Slice registers | within 1.5 um of their slots after routing | 664 of 664 on their slots after placement; routing not run | tile-place-2, eb9cc51 |
| Cells at synthesis | tile 22,000, top 16,000 | tile 12,303, top 38,161 (open) | tile-place-2, unit-count-1 (8595e03) |
| Skew | 80 ps in a tile, 100 ps across tiles | not measured: no clock tree yet | none |
| Static IR drop | 3% per rail, 0.5% tile and 2.5% top | not measured: no final layout yet | none |
| Sign-off | SIGNOFF PASS at both levels | not run whole; early runs of both levels pass (PARTIAL) | ci-1, 8595e03 |

## What is closed and what is open

Closed:

- The specification, the interface document, the integration notes and the review table (doc/).
- The bit-exact reference model and its vectors, and the whole RTL at full size with `COLUMNS` = 8: 16 tiles, 8 SRAM banks, full scan ports and clock gates.
- A tile bench and a top bench written from the specification. Every run passes, and the mutant draws of both levels meet their bars.
- The four-state reset run and the pivot turnaround measurement, each shown failing on a planted fault.
- Constraints by mode for both levels. `signoff run --early` passes at both levels.
- Synthesis, scan swap, floorplan, pins, power grid, slice placement and placement at both levels, with the floorplan and scan check shown failing on a planted bad database.

Open (each miss with its figure is in signoff/pending):

- The top misses setup at placement by 145.7 ps. The causes are the column broadcast register driving tiles 189 um away, the reciprocal's Newton multiply (26 to 31 gates in one cycle) and `ld_ready` from a live compare.
- The top has 38,161 cells at synthesis, against the requirements' 16,000 and the plan's 19,500. The locked size bars (44,000 for the tile and 32,000 for the top, each times 1.5 at synthesis) are looser than the requirements' 22,000 and 16,000.
- Clock trees, hold repair, scan stitching, routing, GDS, the hand-off views, the full `signoff run` at both levels, coverage, and the project's scripts that need a routed layout (skew, flat timing, IR sum, slice check after routing, scan shift simulation) have not been run.
- The top's global route still overflows (5,590 after three iterations in run engine-place-5), mostly in the north band between banks 3 and 4.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 12 or later, Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into this repository.

The test command is:

    make ci

It runs the model tests, checks that the committed vectors equal the generator's, compares the locked limits, runs `signoff run --only lock,design,bench,mutants` on both levels, the four-state reset run, the pivot turnaround measurement and the planted failures of both, the tile flow through global placement with `signoff run --early` and the floorplan and scan check, the top's synthesis with `signoff run --early`, and the floorplan check on a planted bad database. CI calls it from `.ci/run`, which installs pytest first. It took 14 minutes on 15 cores in run ci-2.

Other targets:

| target | does |
|---|---|
| `make model` | writes the bench vectors in tests/cases/ from model/gen_cases.py |
| `make tile-place`, `make engine-place` | synthesis, scan swap, floorplan, pins, power grid, slices (tile), global and detailed placement, reports and picture |
| `make tile-abstract` | the tile's abstract LEF and timing model for the top |
| `make xcheck`, `make turnaround` | the four-state reset run and the pivot turnaround measurement |

`build/` holds every generated file and is never committed; a stage reruns when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | tile and top testbenches, simulation models of the SRAM and clock gate |
| model/ | bit-exact Python reference model and vector generator |
| tests/ | model tests, generated vectors (tests/cases/), the reset and turnaround harnesses |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow: Yosys script, shared stages (flow/lib/), per-block setup, floorplan, pins and power grid |
| scripts/ | stage stamps, CI steps and the project's own checks |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, integration notes, flow notes, design review |
| runs/ | table of runs and their records |
