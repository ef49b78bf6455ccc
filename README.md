# Twine-LU panel factorization engine

Twine-LU factors an FP32 panel of up to 256 rows by 64 columns with partial pivoting, for one of the 32 engines of an HPC accelerator. It is hardened in ASAP7 at 800 MHz in two levels: the systolic tile `lu_tile` (a 2x2 group of BF16-multiply, FP32-accumulate processing elements) is placed 16 times as a 4x4 array under the top `lu_engine`, which holds eight 256x256 SRAM banks, the recursion sequencer, pivot search, reciprocal, operand feeders, write-back, two 256-bit streams and a register ring on its own clock. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the integration datasheet in [doc/integration.rst](doc/integration.rst).

![Routed top, lu_engine, run full-10](doc/images/lu_engine_route.png)

*The routed top of run full-10 (release 1.2) with its power grid hidden: the eight SRAM banks along the north edge, the 16 tiles with their channels, and the cells of the west strip and the north band under their dimmed wiring.*

Release 1.2 is signed off from one `make signoff` in a clean checkout (run full-10, [runs/full_10.rst](runs/full_10.rst)): the tile gives SIGNOFF PASS with 29 checks and the top SIGNOFF PASS with 31 checks, and all 16 steps pass, the project's own checks included. The run started at commit 2594e05 and ran its sign-off steps at 92defbb, which adds the top's views that its own flow step wrote and the record of the figures that moved (no flow input changed). `signoff run --release` gives SIGNOFF PASS at both levels there (run release-4), and release 1.2 is tagged v1.2. Against release 1.1 the top's register clock is fed by arrival: its mean arrival at SS falls from 774.9 ps to 576.2 ps, hold cells from 9,752 to 3,051, placed cells from 54,447 to 47,713, power from 174.56 mW to 174.14 mW and clock network power from 5.36 mW to 5.13 mW, with setup +33.6 ps at SS and hold +7.1 ps at FF (before-and-after tables in [runs/full_10.rst](runs/full_10.rst)). Release 1.1 (tag v1.1, commit 4080ae6, runs full-9 and release-3) and release 1.0 (tag v1.0, commit c6b3d9f) stay buildable from their tags. The open items are listed below and in signoff/pending.

Release 1.3 is in preparation and is not built yet, so every figure of the table below is still release 1.2's. Its base keeps 34 groups of LVT spare cells for late changes of the top's control logic in metal only (specification section 10.3), and a change flow in eco/ (doc/flow.rst section 11) splices a patch's cone onto them and routes only the touched nets. Trial runs on full-10's placement are recorded in [runs/spare_1.rst](runs/spare_1.rst) (the spares alone), [runs/spare_2.rst](runs/spare_2.rst) (the spares with the new SRAM branch, band sections, the A feeder's skew and the route fixes) and [runs/eco_rehearsal_2.rst](runs/eco_rehearsal_2.rst) (the rehearsal change on spare-1's base).

## Targets and measured results

Each figure names its run (listed in [runs/README.rst](runs/README.rst)). Layout and sign-off figures of both levels come from run full-10 ([runs/full_10.rst](runs/full_10.rst)), the clean `make signoff` at commits 2594e05 and 92defbb, and the release verdicts from run release-4 at 92defbb (tag v1.2). Bench, coverage and mutant figures are unchanged from full-3, since the RTL and benches are the same, and sign-off's own bench and mutant checks passed again in full-10. Timing is at SS with 5% OCV unless a corner is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Streamed Schur update, 256x32 by 32x32 | at most 4,600 cycles | 4,209 cycles | full-3, top-final-1 |
| Sustained array rate | 64 MACs a cycle | 64.00 | full-3, top-final-1 |
| Pivot turnaround, every leaf column of a 256x64 panel | at most 24 cycles | 20 cycles on all 64 columns | full-3 |
| Bench results against the model | bit-exact | tile 7 and top 16 bench items pass on RTL; every top run passes on both netlists from three random starts and all ones | full-3 |
| Coverage, both levels | 90% of lines and branches | 100% and 100% at each level (top 1,175 lines, 535 branches) | full-3 |
| Mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | full-3 |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20; survivors lu_feed_b.sv:206 and lu_feed_a.sv:245 proved equivalent by `make mutant-equiv`, the second with a reading of the array's wiring | full-3, equiv-3 |
| Tile sign-off | SIGNOFF PASS | PASS, 29 checks, and PASS with --release (faults 7 of 7): setup +16.0 ps, hold +14.8 ps at FF, TNS 0 in both modes at all corners; database byte for byte equal to full-6 to full-9, views equal to the committed ones | full-10, release-4 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, in the clean `make signoff` (rebuilt and record pass), PASS with --release (faults 7 of 7) | full-10, release-4 |
| Top setup, func | 0 or better | +33.6 ps at SS (`u_bank_4.data_bus_q[1]` to `u_feed_b.head_data_q[1][47]`), an estimate, since it rests on an SRAM read path timed on the SRAM's typical view with a 10% derate; +215.4 ps at TT, +309.2 ps at FF; shift +594.1 ps at SS; TNS 0 | full-10 |
| Top hold, func and shift | 0 or better | +7.8 ps at SS, +15.6 ps at TT, +7.1 ps at FF; TNS 0 | full-10 |
| Top clocks | port registers within 62.5 ps of the mean, clock slew 60 ps at TT | port skew 35.9 ps at SS; clock slew 34.1 ps, 0 of 8,015 pins over; mean register arrival 576.2 ps at SS (full-9: 774.9 ps) | full-10 |
| Flat timing of both levels | 0 or better | setup +16.0 ps (func SS), hold +7.1 ps (func FF), TNS 0 in func and shift at SS and FF | full-10 |
| Skew | 80 ps in a tile, 100 ps across tiles | 17.4 ps in a tile and 32.0 ps across tiles at SS, 11.0 and 21.6 ps at FF | full-10 |
| Static IR drop | 3% per rail, 0.5% tile and 2.5% top | tile 0.39% and 0.35%, top 1.65% and 1.61%, sum 2.035% and 1.961% | full-10 |
| Slew and capacitance | Liberty's limits | no pin over either limit (worst slew 253.3 ps at SS) | full-10 |
| DRC and LVS | no marker beyond a stock block's, LVS clean | tile 0 and clean; top LVS clean, routing 0 violations, DRC 0 markers beyond stock | full-10 |
| Tile utilization and shape | 58%, near-square | 58.32%, 55.674 x 55.620 um | full-10 |
| Die areas | tile at most 3,112 um2, top at most 135,500 um2 | 3,096.6 um2 and 135,419 um2 | full-10 |
| Channels between tiles | at most 12 um | 9.852 to 10.044 um | full-10 |
| M6 kept free for the top | one third of the tile's tracks | 290 of 869 tracks in 8 bands, none used by the tile | full-10 |
| SLVT share | at most 32% of cells | tile 9.5%, top 2.7%, engine 8.2% | full-10 |
| Slice registers | within 1.5 um of their slots after routing | 664 of 664 on their slots (0.000 um) | full-10 |
| Cells | plan: tile about 12,300, top about 38,200 at synthesis, 4,300 hold cells at the top | tile 12,303; top 36,851 at synthesis and 47,713 placed (full-9: 54,447), 3,051 hold cells (261 scan shift, 1,376 other, 786 input ports, 52 tile outputs, 576 SRAM inputs; full-9: 9,752) | full-10 |
| Power at the workload's activity (TT) | below release 1.1: 174.56 mW total, 5.36 mW clock network | 174.14 mW total (160.93 mW in the SRAMs and tiles), 5.13 mW clock network; an estimate, since the SRAM power is assumed | full-10 |
| Liberty models against their routed levels | within 2% or 5 ps | 0 of 11,040 arcs outside: top worst -0.6 ps (`st_data[81]` clock to output), tile worst -2.5 ps (flat insertion of `u_tile_0_1` at SS) | full-10 |
| Scan chains, four-state reset | every chain shifts, no unknown control output | tile 2 chains, top 11 chains shift (top chains 3,935, 3,935 and 137 flops); XCHECK PASS | full-10 |
| CI | green, aim at 20 minutes | 12 steps pass, 1,326 s of steps at low priority beside two layout runs (738 s on an idle machine in ci-17) | ci-18 (f404433) |

The requirements' cell counts (22,000 a tile, 16,000 for the top) are estimates; the specification's planned sizes follow the trial synthesis (section 3).

## What is closed and what is open

Closed:

- Spare cells in the top's base (flow/lu_engine/spares.tcl, stage 3_4_spares, specification section 10.3): 34 groups placed after detailed placement, five of them chosen to cover the control registers and the others along the bands, the west strip and four channel crossings. In run spare-1 the groups held 812 cells and 108.15 um2 (1.52% of full-10's standard cells), and every register of the sequencer, the ring node, the crossing and the reset synchronizers lay within 22.8 um of a spare flop. The spare scan flops are on the tree and in chains 8 and 9 (4,003 flops each), and the synchronizer-kind flops of the west groups near the ring node are on `ring_clk`. The hand-off folder gains the list of spares. On spare-1's final database, `signoff run --only logic,layout,timing` passes all 19 checks that it ran. The rehearsal showed the first mix short of inverters, so a group now holds four (846 cells and 111.1 um2 by the mix, not yet built).
- The metal-only change flow (eco/, doc/flow.rst section 11): a patched copy, the whole patched synthesis for `equiv`, the cone synthesized alone onto the spare kinds, the group choice by wire length with its refusal (shown on a cone of ten flops, run eco-1), the splice, hold repair from spare hold cells, and a route of the touched nets alone, with a sign-off configuration that keeps the base's layers, pins and outline (`[frozen]`). The GDS of the top is written without a time stamp, and the change's base is checked against a record of hashes, thread count and tool and kit versions (signoff/base_of_record.txt, still release 1.2's; the check stopped on a differing DEF in run eco-1).
- The rehearsal change `eco/collision_flag` (a sticky core bit set by an error 2 and cleared by an accepted command, carried to `ring_clk` through a new two-stage synchronizer and read as RING_STATUS[1]), with its bench items in `eco/collision_flag/tb.patch`. On spare-1's base (run eco-2) it took 20 spares of groups `w05` and `w06`, no hold cell, and 86 nets routed again with 0 markers, and `signoff run signoff/eco_collision_flag.toml` gave SIGNOFF PASS with 29 checks: `[frozen]` 0 cells added, removed, resized or moved and 75 nets rerouted, `equiv`, `crossings`, the patched bench, setup +27.8 ps at SS and hold +6.8 ps at FF (spare-1's figures, unchanged by the change). The scan shift simulation of its netlist and the reset runs of its RTL pass.
- Release 1.2's clock items, at their cause (run spare-2): the north band's register spread falls from 95.3 ps to 40.2 ps at SS after the tree, by band sections with subtrees of their own, and the west strip and south band are split the same way; the SRAM branch is built of cells from `clkbuf_trunk_3`, with a lead of 146.8 ps at SS after the tree; the A feeder's useful skew is derived again on the new tree (three buffers instead of four: +30.0 ps of setup into the conversion registers against +26.8 ps of hold at SS on full-10's routed database).
- The cause of full-10's DRT-1231 on `u_recip.scaled_data_q[6]/SE`: the kept wire of its net ended on the pin across a line of the router's first iteration, on the far side from every access point of the pin. Such wires are released with the edited nets (flow/lu_engine/route_lib.tcl). The ECO stage's 56 minutes are about 29 minutes of `repair_design`, 23 minutes of detailed route and 4 minutes of the rest (timed again on full-10's routed database).

- The specification, the interface document, the integration datasheet and the review table (doc/), with the rules of both earlier reviews and the nine findings of the clock structure review (C1 to C9).
- The bit-exact reference model and its vectors, and the whole RTL at full size with `COLUMNS` = 8. The RTL was frozen at 43d9720 and changed twice since, each with its reason: one clock gate between `clk` and any top register (report engine-full-1, 119ef09, proved equal to the frozen RTL by `make gate-equiv`), and no input port on a clock gate enable (run flat-1, 87971b7).
- Benches, coverage, mutants (both survivors of the top proved equivalent outside sign-off), gate-level simulation and equivalence at both levels.
- The top's clock structure by script (flow/lu_engine/clock.tcl, specification section 6.1, [runs/arrival_trials.rst](runs/arrival_trials.rst), picture doc/images/lu_engine_clock_arrival.png): trunk and H-tree to the tile pins, and a register clock fed by arrival, each gate and region branch from the latest trunk or H-tree point that reaches it in time, with its own root delay chain balanced at SS and FF. The tile side carries 80.5 ps of delay in 3 stages (full-9: 337.8 ps in 13), the routed register mean is 619.3 ps at SS (827.0 ps) and the SRAM lead 124.3 ps (116.6 ps), by `make build/lu_engine/reports/6_final_clock_anatomy.txt` (full-10; baseline-1 for full-9). Port skew, clock slew and skew across tiles pass.
- The top's power grid ([runs/engine_ir.rst](runs/engine_ir.rst)): IR drop 1.63% and 1.61% at the top and 2.01% and 1.96% with the tile.
- Setup repair with SLVT swaps at every repair stage, slew, setup and hold repair on the global routes, and an ECO on the routed top with hold cells at failing inputs and useful skew at the A feeder's conversion ([runs/engine_repair.rst](runs/engine_repair.rst)): top setup from -123.7 ps to -23.7 ps, slew misses from 523 to 18 pins, capacitance misses from 87 to 0. Hold cells counted by cause, port buffers on every port.
- The hand-off: `make handoff` with manifests (run release-4: tile 16 files and top 14, each with its min views and SDCs that stand alone, `make handoff-sdc-check` equal within 0.0001 ps in all 12 modes and corners), the committed LEF and Liberty views of both levels (views/, the top's from full-10, the tile's written from full-8's tile database and equal to full-9's), the model check and a planted fault for each own check.
- The tile: SIGNOFF PASS, its database repeated exactly in the clean runs full-3 to full-10.
- The top's far clock sinks (stage 5_6_sinks), for every register and latch on any tree buffer, with a buffer beside far registers that have no nearer leaf, and the last setup, hold and slew edits (stage 5_7_clean), with only the changed nets routed again. Full-7's two synchronizer clock pins at 77.9 ps are buffered since full-8, and the worst clock slew is 34.1 ps in full-10 (89 registers moved there).
- The Liberty views of both levels ([doc/flow.rst](doc/flow.rst), section 10.4): `write_timing_model` ignores the SDC's derates, counts the output load and the input driver twice and writes only the latest clock to output. Both levels' views are now written from undriven and unloaded ports, with derated setup and hold and a min view per corner, which the top's flow reads for the tiles' hold. None of the 11,040 arcs lies outside the limit (full-10). `make integration-tables` takes every shortest clock to output from the min views, and the ring hop allows a lag of 94.2 ps at FF (doc/integration.rst section 4.3).
- One `make signoff` from a clean checkout with SIGNOFF PASS at both levels and all 16 steps passing (full-10, 14,449 s from the clone). The top's views and the record of the figures that moved were committed from that run (92defbb) before its sign-off steps, with no flow input changed.
- Release 1.2: `make handoff` and `signoff run --release` on each level (release-4) give SIGNOFF PASS at both levels, the release faults included. Tagged v1.2.
- The top's hold cells within the plan: 3,051 against 4,300 (full-10; full-9: 9,752). The scan chains 8 to 10 are stitched after the tree in its depth-first order (7,206 of the 8,004 links within one leaf buffer, 261 scan shift hold cells; full-9: 5,001), and the repair stage shares one delay cell behind each input port buffer where all its paths miss hold. The top_cells row is taken out of signoff/pending.
- Route stages that meet a pin without access point (DRT-1231) on a net that no edit touched, which a second route in the same session cannot mend, list the net and run again in a new session (doc/flow.rst section 9.6, run arr-route-4).
- The routing procedures of hold.tcl, eco.tcl and detail_route.tcl are folded into flow/lu_engine/route_lib.tcl, and runs/signoff.csv holds full-10's record.
- Release 1.1: `make handoff` and `signoff run --release` on each level (release-3) give SIGNOFF PASS at both levels. Commit 4080ae6 is tagged v1.1.
- Release 1.0: `signoff run --release` on each level (release-2) gave SIGNOFF PASS at both levels. Commit c6b3d9f is tagged v1.0. It holds the tile's views from the old writer.

Open (each in signoff/pending with its figure and cause, where it is a figure; none is at present):

- Release 1.3 is not built. One `make signoff` from a fresh clone with the spares and the clock changes, `make handoff`, `signoff run --release` at both levels, the rehearsal on that base with its base of record written from it, and tag v1.3 are still to be run. The rebuild of a base from its recorded commit (`make eco-base` without `ECO_BASE`) has not been run, and the integration datasheet still gives release 1.2's chains (the trials' chains 8 and 9 hold 4,003 flops, so a pattern takes 4,003 shift cycles).
- Run spare-2, the trial with every change of this release but the four inverters, passes sign-off's logic, layout and timing groups with 2,897 hold cells (3,051 in full-10), but misses three targets: 179 SRAM input cells against 100, total power 174.83 mW against 174.14 mW (clock network 5.70 mW), and its setup margin at SS fell to +5.1 ps on the SRAM read path into the B feeder's heads (+33.6 ps in full-10). None has been worked on yet ([runs/spare_2.rst](runs/spare_2.rst)).
- DRT-1231 still stops route sessions on pins whose nets have no wire end across a route line: spare-1's clean stage on `u_feed_b.preload_q[56]/SE` (passed in its second session), and spare-2's hold stage on three pins in three sessions. A stopped session now also lists the nets of the cells within 2 um and the nets whose M1 or M2 wires or vias cross the cell, and with those released the stage's third session passed in spare-2. The cause is not known.
- The groups in the middle of the north band (`n05`, `n06`) lie where the global route already uses about 70% of M2 to M4 (reports/5_1_spare_room.txt in spare-1), so a change there has less room for its wires than elsewhere. No room was kept free around the groups by the placer.
- Total power with the spares is above release 1.2's: 174.62 mW against 174.14 mW, with 5.45 mW against 5.13 mW in the clock network (eco-2's sign-off on spare-1's base, which the change leaves as it was). The spare flops on the tree and spare-1's long west branch add the clock load; the release base, with the west strip's sections, is not yet measured.

- 576 hold cells on SRAM inputs in release 1.2 (full-10; 20 in full-9). Traced by class on full-10's final database: 542 on write data, 26 on addresses, 4 on chip selects and 4 on write enables, 408 of them from the ECO's 29 ps margin; every class shared only `clkbuf_trunk_1` with the SRAM clock, and the ECO's new route moved the SRAM clock pins by -34.5 to +30.4 ps, almost all in the 87 um channel wire into the pin. The SRAM branch of cells in run spare-2 (lead 146.8 ps at SS after the tree) left 177 SRAM input cells after the ECO (574 in full-10's ECO database), short of the target of 100; the final count of spare-2 and of the release is not yet measured.
- The north band's spread in release 1.2 is 95 ps at SS after the tree, against the 60 ps of the plan; with band sections it is 40.2 ps in run spare-2, which is not yet released. On a detailed route of the sections without spares it came back to 85.7 ps, and spare-2's routed spread was not measured.
- The A feeder's useful skew of release 1.2 (four buffers) was derived on the old tree. Run spare-2 takes three buffers, derived on full-10's routed database; the hold into those registers after the ECO on a release base is not yet measured (before the ECO: +1.8 ps at SS and -9.7 ps at FF on one scan link, which the ECO's hold cells mend).
- The other top paths took about 690 more hold cells after spare-2's ECO than after full-10's (1,966 against 1,277), not traced.
- Skew across tiles rose from 24.3 ps to 32.0 ps at SS (limit 100 ps), and the tile pins spread by 7.1 ps after the tree (full-9: 1.0 ps).
- `make signoff` took 4.0 hours from a fresh clone in full-10 (ECO 56 minutes, detailed route 24 minutes, hold stage 24 minutes in two sessions).
- The min views keep the latest path's transition tables, and their derated setup and hold figures agree with the model check by construction, since both are timed on the same routed level.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 12 or later, Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into this repository.

The test command is:

    make ci

It runs the model tests, checks that the committed vectors equal the generator's, compares the locked limits, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state reset run, the pivot turnaround measurement, the first flit after a ring reset, and the planted failures of all three and of the clock gate equivalence, the tile flow through global placement with `signoff run --early` and the floorplan and scan check, the top's synthesis with `signoff run --early`, and the floorplan check on a planted bad database. CI calls it from `.ci/run`, which installs pytest first. In run ci-18 (commit f404433) its steps took 1,326 s at low priority beside two layout runs, and 738 s on an idle machine in ci-17 (f9213ca, release 1.2). Later commits change the route library's handling of a stopped session, the run records and documents, none of which CI runs.

Other targets:

| target | does |
|---|---|
| `make model` | writes the bench vectors in tests/cases/ from model/gen_cases.py |
| `make tile-place`, `make engine-place` | synthesis, scan swap, floorplan, pins, power grid, slices (tile), global and detailed placement, reports and picture |
| `make tile-route`, `make engine-route` | scan stitching and clock tree (the top stitches its chains after the tree), repair, global and detailed route, the tile's hold ECO, fill, final database |
| `make tile-gds`, `make engine-gds` | GDS of each level, the top with the tile merged |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` on each, then the project's own checks (takes hours, outside CI) |
| `make own-checks`, `make own-selftest` | the project's own sign-off scripts on the final databases, and their planted failures |
| `make own-model-check` | each level's Liberty models timed against its routed netlist, and the tile's insertion against the flat run |
| `make handoff RUN=name` | the hand-off folders build/handoff/lu_tile and build/handoff/lu_engine with their manifests, from the final databases |
| `make views-commit RUN=name` | copies the LEF and Liberty views of both levels into views/ and commits them |
| `make integration-tables`, `make integration-tables-plant` | the Liberty tables of doc/integration.rst from the committed top views, and their planted failure |
| `make scan-shift`, `make scan-shift-selftest` | the scan shift simulation of the routed netlists, and its planted failure |
| `make xcheck`, `make turnaround`, `make reset-sync` | the four-state reset run, the pivot turnaround measurement and the first flit after a ring reset |
| `make mutant-equiv`, `make mutant-equiv-plant` | the formal proofs of the top's survivors in lu_feed_b.sv and lu_feed_a.sv, and their planted failures |
| `make eco ECO=name [ECO_BASE=folder ECO_RECORD=file]` | a metal-only change of the top on its spare cells (doc/flow.rst section 11): the base checked against its record, the patched copy and its synthesis, the cone on the spare kinds, the splice, route of the touched nets and GDS |
| `make eco-bench`, `make eco-scan`, `make eco-resets`, `make eco-signoff` | the change's bench, scan shift simulation, reset runs and sign-off (signoff/eco_NAME.toml) |
| `make eco-base-plant`, `make eco-cone-plant` | the base check on a differing DEF, and the plan's refusal of a cone of ten flops, each passing only when it stops |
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
