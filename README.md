# Twine-LU panel factorization engine

Twine-LU factors an FP32 panel of up to 256 rows by 64 columns with partial pivoting, for one of the 32 engines of an HPC accelerator. It is hardened in ASAP7 at 800 MHz in two levels: the systolic tile `lu_tile` (a 2x2 group of BF16-multiply, FP32-accumulate processing elements) is placed 16 times as a 4x4 array under the top `lu_engine`, which holds eight 256x256 SRAM banks, the recursion sequencer, pivot search, reciprocal, operand feeders, write-back, two 256-bit streams and a register ring on its own clock. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the integration datasheet in [doc/integration.rst](doc/integration.rst).

![Routed top, lu_engine](doc/images/lu_engine_route.png)

The design is **not signed off**. Both levels have been taken to GDS and through a whole `signoff run`. The tile gives SIGNOFF PASS. The top gives SIGNOFF FAIL on its first full pass, because its clock tree spreads the top's registers over 443 ps, and its misses are listed in signoff/pending. The RTL is frozen at commit 43d9720: later work on the top is in the flow and constraints only.

## Targets and measured results

Each figure names its run (listed in [runs/README.rst](runs/README.rst)) and the commit it was built from. Timing is at SS with 5% OCV unless a corner is named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Streamed Schur update, 256x32 by 32x32 | at most 4,600 cycles | 4,209 cycles | ci-3, 15739ca |
| Sustained array rate | 64 MACs a cycle | 64.00 | ci-3, 15739ca |
| Pivot turnaround, every leaf column of a 256x64 panel | at most 24 cycles | 20 cycles on all 64 columns | ci-3, 15739ca |
| Bench results against the model | bit-exact | tile 4 runs and top 12 runs pass, also on the netlists from random and all-ones starts | ci-3, tile-full-3, engine-full-1 |
| Coverage, both levels | 90% of lines and branches | 100% and 100% at each level | ci-3, 15739ca |
| Mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | ci-3, 15739ca |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | ci-3, 15739ca |
| Tile sign-off | SIGNOFF PASS | PASS, 27 checks: setup +16.0 ps, hold +14.8 ps at FF, TNS 0 in both modes and all corners | tile-full-3, 15739ca; tile-full-4, a7b3a99 |
| Top setup, func | 0 or better | -332.7 ps at SS (TNS -29.2 ns), -30.9 ps at TT, +132.9 ps at FF (open) | engine-full-1, e8a96e8 |
| Top hold, func and shift | 0 or better | -13.1 ps at SS, -41.3 ps at FF (open) | engine-full-1, e8a96e8 |
| Flat timing of both levels | 0 or better | setup -359.4 ps at SS, hold -41.3 ps at FF (open) | flat-1, e8a96e8 |
| Skew | 80 ps in a tile, 100 ps across tiles | 17.4 ps in a tile, 123.3 ps across tiles at SS, 84.2 ps at FF (open) | flat-1, e8a96e8 |
| Static IR drop | 3% per rail, 0.5% tile and 2.5% top | tile 0.39%, top 3.19% VDD and 3.58% VSS, sum 3.57% and 3.93% (open) | tile-full-3, engine-full-1 |
| DRC and LVS | no marker beyond a stock block's, LVS clean | tile 0 and clean; top 0 on 279 windows and clean | tile-full-3, engine-drc-1, engine-lvs-1 |
| Tile utilization and shape | 58%, near-square | 58.3%, 55.67 x 55.62 um | tile-full-3, 15739ca |
| Top outline | about 340 x 430 um | 334.37 x 405.00 um, 60.2% | engine-full-1, e8a96e8 |
| Channels between tiles | at most 12 um | 9.85 to 10.04 um | engine-full-1, e8a96e8 |
| M6 kept free for the top | one third of the tile's tracks | 290 of 869 tracks in 8 bands, none used by the tile | tile-full-3, 15739ca |
| SLVT share | at most 32% of cells | tile 9.5%, top 2.1%, engine 8.1% | tile-full-3, engine-full-1 |
| Slice registers | within 1.5 um of their slots after routing | 664 of 664 on their slots (0.000 um) | tile-full-3, 15739ca |
| Scan chains | every chain shifts | all pass on the routed netlists: tile 2 chains of 484, top 8 of 1,936, 2 of 3,935 and 1 of 137 | scan-1, e8a96e8 |
| Cells | tile 22,000, top 16,000 | tile 12,303 at synthesis (13,307 placed); top 36,639 at synthesis (48,395 placed, 8,296 hold cells) (open) | tile-full-3, engine-full-1 |

## What is closed and what is open

Closed:

- The specification, the interface document, the integration datasheet and the review table (doc/), with the rules of the second review (stream stalls, ring collisions, a reset during a crossing, the first flit on the fourth edge) and their tests.
- The bit-exact reference model and its vectors, and the whole RTL at full size with `COLUMNS` = 8, frozen at 43d9720.
- A tile bench and a top bench written from the specification. Every run passes on RTL and on both netlists, coverage is 100% of lines and branches at both levels, and the mutant draws meet their bars.
- The tile: scan stitching, clock tree, hold repair and a hold ECO, routing, fill, GDS and its views (LEF, Liberty at SS, TT and FF each from its own session, netlist, SPEF, SDC), and SIGNOFF PASS.
- The top: scan stitching, clock trees, repair, routing without overflow or router violation, GDS with the tile merged, LVS clean and the views, with one whole sign-off run.
- The project's own checks, each seen failing on a planted input: four-state reset run, pivot turnaround, first flit after a ring reset, floorplan and scan check, scan shift simulation (passing on both routed levels), flat timing, skew, SLVT share, tile outline, channels, M6 reservation, slice placement, IR sum and the model check. Each is entered as a `[[fault]]` of its level's sign-off configuration.
- The hand-off folders with their manifests (`make handoff`), and the LEF and Liberty views of both levels committed in views/ and compared by sign-off (`[[rebuilt]]`).

Open (each miss with its figure and cause is in signoff/pending):

- The top's clock tree. The tree builder puts the clock gates on the early tree of the tile pins, and branches behind two gates arrive first, so the top's registers spread over 443 ps and the tile pins over 90 ps against 20 ps. This causes the setup and hold misses, the port-register skew, the skew across tiles, flat timing and most of the 8,296 hold cells. A trial that delays each leaf net (runs/engine_full.rst, section 4) moved setup to -210 ps but tripled the hold cells, and was not kept.
- Clock slew at the SRAM clock buffers (514 ps against 320 ps), and 29 ring inputs without a buffer.
- IR drop of the top, 3.19% and 3.58% against 2.5%, at the hold cells under bank 3, where the core straps stop at the SRAM halo.
- The top's cell count, against the requirements' 16,000. The locked size bars (44,000 for the tile and 32,000 for the top, each times 1.5 at synthesis) are looser than the requirements' 22,000 and 16,000, so the size check passes and cannot carry the miss.
- `make signoff` as one run from a clean checkout, which has not been run. Its parts have each been run on their own (runs tile-full-3, engine-full-1, flat-1, scan-1).
- One mutant survivor of the top (lu_feed_a.sv line 245), which by a reading of the RTL changes no port but has no proof. The other survivor of the draw, lu_feed_b.sv line 206, is proved equivalent by `make mutant-equiv` (runs/engine_mutants_2.rst, runs engine-mut-5 and equiv-2).
- The Liberty models against their routed levels (run model-check-2, doc/flow.rst section 10.4). The models leave the OCV derates out of setup and hold and carry them twice in clock to output, so the top's timing at a tile port is up to 30 ps optimistic for setup and 42 ps for hold at SS. The faults of flat timing, skew and the IR sum fail on the current top without their fault, so they cannot be seen to catch it until the top passes.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 12 or later, Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into this repository.

The test command is:

    make ci

It runs the model tests, checks that the committed vectors equal the generator's, compares the locked limits, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state reset run, the pivot turnaround measurement, the first flit after a ring reset, and the planted failures of all three and of the clock gate equivalence, the tile flow through global placement with `signoff run --early` and the floorplan and scan check, the top's synthesis with `signoff run --early`, and the floorplan check on a planted bad database. CI calls it from `.ci/run`, which installs pytest first. It took 13 minutes on 15 cores in run ci-4 (commit 7ea4782).

Other targets:

| target | does |
|---|---|
| `make model` | writes the bench vectors in tests/cases/ from model/gen_cases.py |
| `make tile-place`, `make engine-place` | synthesis, scan swap, floorplan, pins, power grid, slices (tile), global and detailed placement, reports and picture |
| `make tile-route`, `make engine-route` | scan stitching, clock tree, repair, global and detailed route, the tile's hold ECO, fill, final database |
| `make tile-gds`, `make engine-gds` | GDS of each level, the top with the tile merged |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` on each, then the project's own checks (takes hours, outside CI) |
| `make own-checks`, `make own-selftest` | the project's own sign-off scripts on the final databases, and their planted failures |
| `make own-model-check` | each level's Liberty models timed against its routed netlist, and the tile's insertion against the flat run |
| `make handoff RUN=name` | the hand-off folders build/handoff/lu_tile and build/handoff/lu_engine with their manifests, from the final databases |
| `make views-commit RUN=name` | copies the LEF and Liberty views of both levels into views/ and commits them |
| `make scan-shift`, `make scan-shift-selftest` | the scan shift simulation of the routed netlists, and its planted failure |
| `make xcheck`, `make turnaround`, `make reset-sync` | the four-state reset run, the pivot turnaround measurement and the first flit after a ring reset |
| `make mutant-equiv`, `make mutant-equiv-plant` | the formal proof of the top's survivor in lu_feed_b.sv, and its planted failure |
| `make gate-equiv`, `make gate-audit` | the formal equivalence of the merged clock gates (119ef09) against the frozen RTL, and the check that no input port reaches a clock gate enable in the synthesized top |

`build/` holds every generated file and is never committed; a stage reruns when the content of its inputs changes.

## Repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | tile and top testbenches, their shared port lists, simulation models of the SRAM and clock gate |
| model/ | bit-exact Python reference model and vector generator |
| tests/ | model tests, generated vectors (tests/cases/), the reset, turnaround and scan harnesses, the mutant miter |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow: Yosys script, shared stages (flow/lib/), per-block setup, floorplan, pins and power grid |
| scripts/ | stage stamps, CI steps and the project's own checks |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, integration datasheet, flow notes, design review |
| views/ | LEF and Liberty views of both levels, generated by `make views-commit` |
| runs/ | table of runs and their records |
