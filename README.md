# Twine-LU panel factorization engine

Twine-LU factors an FP32 panel of up to 256 rows by 64 columns with partial pivoting, for one of the 32 engines of an HPC accelerator. It is hardened in ASAP7 at 800 MHz in two levels: the systolic tile `lu_tile` (a 2x2 group of BF16-multiply, FP32-accumulate processing elements) is placed 16 times as a 4x4 array under the top `lu_engine`, which holds eight 256x256 SRAM banks, the recursion sequencer, pivot search, reciprocal, operand feeders, write-back, two 256-bit streams and a register ring on its own clock. The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), and the integration datasheet in [doc/integration.rst](doc/integration.rst).

![Routed top, lu_engine, run full-11](doc/images/lu_engine_route.png)

*The routed top of run full-11 (release 1.3) with its power grid hidden: the eight SRAM banks along the north edge, the 16 tiles with their channels, and the cells of the west strip and the north band under their dimmed wiring.*

Release 1.3 is signed off from one `make signoff` in a clean checkout (run full-11, [runs/full_11.rst](runs/full_11.rst)): the tile gives SIGNOFF PASS with 29 checks and the top SIGNOFF PASS with 31 checks, and all 16 steps pass, the project's own checks included. The run started at commit fe39b84 and ran its sign-off steps at ad4b1b9, which adds the top's views that its own flow step wrote and the record of the figures that moved (no flow input changed). `signoff run --release` gives SIGNOFF PASS at both levels there, faults 7 of 7 each (run release-5), and release 1.3 is tagged v1.3. Release 1.3 gives the top 34 groups of LVT spare cells (880 cells, 111.13 um2) for late changes of its control logic in metal only (specification section 10.3), and a change flow in eco/ (doc/flow.rst section 11) that splices a patch's cone onto them and routes only the touched nets; its base of record is signoff/base_of_record.txt. Against release 1.2: the top's hold cells fall from 3,051 to 2,718 (at SRAM inputs from 576 to 64), the north band's register spread after the tree from 95.3 ps to 40.2 ps, and clock slew from 34.1 ps to 27.4 ps; placed cells rise from 47,713 to 48,882 (880 spares) and power from 174.14 mW to 174.83 mW, above the target (signoff/pending), with setup +28.9 ps at SS and hold +7.0 ps at FF (tables in [runs/full_11.rst](runs/full_11.rst)). Releases 1.2 (tag v1.2, commit f9213ca, run full-10), 1.1 (tag v1.1, commit 4080ae6) and 1.0 (tag v1.0, commit c6b3d9f) stay buildable from their tags. The open items are listed below and in signoff/pending.

## Targets and measured results

Each figure names its run (listed in [runs/README.rst](runs/README.rst)). The skew row comes from run skew-1 ([runs/skew_1.rst](runs/skew_1.rst)), which rebuilt full-11's databases byte for byte from tag v1.3 and ran the checks of commit 14be85e on them. Other layout and sign-off figures of both levels come from run full-11 ([runs/full_11.rst](runs/full_11.rst)), the clean `make signoff` at commits fe39b84 and ad4b1b9, and the release verdicts from run release-5 at ad4b1b9 (tag v1.3). Bench, coverage and mutant figures are unchanged from full-3, since the RTL and benches are the same, and sign-off's own bench and mutant checks passed again in full-11. Timing is at SS with 5% OCV unless a corner is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Streamed Schur update, 256x32 by 32x32 | at most 4,600 cycles | 4,209 cycles | full-3, top-final-1 |
| Sustained array rate | 64 MACs a cycle | 64.00 | full-3, top-final-1 |
| Pivot turnaround, every leaf column of a 256x64 panel | at most 24 cycles | 20 cycles on all 64 columns | full-3 |
| Bench results against the model | bit-exact | tile 7 and top 16 bench items pass on RTL; every top run passes on both netlists from three random starts and all ones | full-3 |
| Coverage, both levels | 90% of lines and branches | 100% and 100% at each level (top 1,175 lines, 535 branches) | full-3 |
| Mutants caught, tile | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | full-3 |
| Mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20; survivors lu_feed_b.sv:206 and lu_feed_a.sv:245 proved equivalent by `make mutant-equiv`, the second with a reading of the array's wiring | full-3, equiv-3 |
| Tile sign-off | SIGNOFF PASS | PASS, 29 checks, and PASS with --release (faults 7 of 7): setup +16.0 ps, hold +14.8 ps at FF, TNS 0 in both modes at all corners; database byte for byte equal to full-6 to full-10, views equal to the committed ones | full-11, release-5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, in the clean `make signoff` (rebuilt and record pass), PASS with --release (faults 7 of 7) | full-11, release-5 |
| Top setup, func | 0 or better | +28.9 ps at SS (`u_bank_5.data_bus_q[1]` to `u_feed_b.head_data_q[0][63]`), an estimate, since it rests on an SRAM read path timed on the SRAM's typical view with a 10% derate; +251.7 ps at TT, +321.6 ps at FF; shift +613.0 ps at SS; TNS 0 | full-11 |
| Top hold, func and shift | 0 or better | +22.2 ps at SS, +15.2 ps at TT, +7.0 ps at FF; TNS 0 | full-11 |
| Top clocks | port registers within 62.5 ps of the mean, clock slew 60 ps at TT | port skew 41.3 ps at SS; clock slew 27.4 ps; mean register arrival 558.6 ps at SS (full-10: 576.2) | full-11 |
| Flat timing of both levels | 0 or better | setup +16.0 ps (func SS), hold +7.0 ps (func FF), TNS 0 in func and shift at SS and FF | full-11 |
| Skew | 80 ps in a tile, 100 ps across tiles | inside a tile over every flop of each copy (968 a tile) 17.4 ps at SS and 11.0 ps at FF; across tiles over the hop registers 35.2 ps at SS and 24.4 ps at FF | skew-1 (full-11's databases rebuilt from tag v1.3, checks at 14be85e) |
| Static IR drop | 3% per rail, 0.5% tile and 2.5% top | tile 0.39% and 0.35%, top 1.71% and 1.61%, sum 2.100% and 1.961% | full-11 |
| Slew and capacitance | Liberty's limits | no pin over either limit (sign-off's electrical check, 13 of 13 items) | full-11 |
| DRC and LVS | no marker beyond a stock block's, LVS clean | tile 0 and clean; top LVS clean, routing 0 violations, DRC 0 markers beyond stock | full-11 |
| Tile utilization and shape | 58%, near-square | 58.32%, 55.674 x 55.620 um | full-11 |
| Die areas | tile at most 3,112 um2, top at most 135,500 um2 | 3,096.6 um2 and 135,419 um2 | full-11 |
| Channels between tiles | at most 12 um | 9.852 to 10.044 um | full-11 |
| M6 kept free for the top | one third of the tile's tracks | 290 of 869 tracks in 8 bands, none used by the tile | full-11 |
| SLVT share | at most 32% of cells | tile 9.5%, top 2.8%, engine 8.2% | full-11 |
| Slice registers | within 1.5 um of their slots after routing | 664 of 664 on their slots (0.000 um) | full-11 |
| Cells | plan: tile about 12,300, top about 38,200 at synthesis, 4,300 hold cells at the top; release 1.3: hold cells not above full-10's 3,051, at most 100 at SRAM inputs, spares 1.5 to 2% of the top's cell area | tile 12,303; top 36,851 at synthesis and 48,882 placed (full-10: 47,713), 2,718 hold cells (196 scan shift, 1,900 other, 558 input ports, 64 SRAM inputs; full-10: 3,051 with 576 at SRAM inputs); 880 spares, 111.13 um2, 1.52% | full-11 |
| Power at the workload's activity (TT) | release 1.3: not above release 1.2's 174.14 mW, with the spares | 174.83 mW total (160.92 mW in the SRAMs and tiles), 5.71 mW clock network, 0.149 mW in the spares: missed, in signoff/pending (trial p4: 174.28 mW); an estimate, since the SRAM power is assumed | full-11 |
| Liberty models against their routed levels | within 2% or 5 ps | 0 of 11,040 arcs outside: top worst -0.6 ps (`st_data[70]` clock to output at SS), tile worst -2.6 ps (flat insertion of `u_tile_0_1` at SS) | full-11 |
| Scan chains, four-state reset | every chain shifts, no unknown control output | tile 2 chains, top 11 chains shift (top chains 4,003, 4,003 and 137 flops, the first two with the 136 spare scan flops); XCHECK PASS | full-11 |
| CI | green, aim at 20 minutes | 12 steps pass, 1,841 s at low priority beside a release run of skew-1, over the aim (737 s on an idle machine at the commit of tag v1.3, ci-20) | ci-22 (84e6be1) |

The requirements' cell counts (22,000 a tile, 16,000 for the top) are estimates; the specification's planned sizes follow the trial synthesis (section 3).

## What is closed and what is open

Closed:

- Clock skew inside a tile over every flop (run skew-1, [runs/skew_1.rst](runs/skew_1.rst)): `scripts/flat_timing.tcl` writes every register of each tile copy to its arrival table (968 a tile; before, only the 688 slice and port registers), and `scripts/clock_skew.py` refuses a table whose rows differ from the flat run's count. On release 1.3's databases, rebuilt byte for byte from tag v1.3, the spread is 17.4 ps at SS and 11.0 ps at FF against 80 ps: the 280 loop and multiply registers of each tile lie within the range of the slice and port registers. The planted case `tests/cases/skew_loop_bad.tcl` (the clock of `u_tile_1_2/u_pe_1_1/add_sum_q[13]` 150 ps late) passes the check as it stood before and fails the mended one, both as `make own-plant-skew-loop` and as sign-off's release fault `clock_skew_loop`, caught in skew-1's top `signoff run --release` on the rebuilt databases: SIGNOFF PASS, 31 checks, faults 8 of 8 (a first run, given `build/signoff/engine_full` as its folder, had emptied the report that the `ir_sum` fault's clean command reads, and failed on that fault alone).
- The interface document, the specification and the integration datasheet state nine outcomes at the ports once: the read value of `COMMAND`, when `busy` falls, the load rate, the scale multiply's rounding near 2^-126, `RING_STATUS` against a dropped request, writes to `STATUS` and `PIVOT` during a core reset, error 2 before error 3, `ring_clk` stopped outside a reset, and the minimum reset length of 40 ns at every `clk` rate from the `ring_clk` rate up, with the derivation of specification section 7.2 true at `clk` = `ring_clk`.
- Release 1.3 (run full-11, runs/full_11.rst): one `make signoff` from a clean checkout with the spares and the clock changes, 16 of 16 steps passing (tile SIGNOFF PASS, 29 checks, database equal to full-10's; top SIGNOFF PASS, 31 checks), `make handoff` (tile 16 files, top 15 with the spare list, `make handoff-sdc-check` equal within 0.0000 ps), `signoff run --release` SIGNOFF PASS at both levels (release-5), the datasheet and the before-and-after tables from full-11, tagged v1.3.
- Spare cells in the top's base (flow/lu_engine/spares.tcl, stage 3_4_spares, specification section 10.3): 34 groups placed after detailed placement, five of them chosen to cover the control registers and the others along the bands, the west strip and four channel crossings. In full-11 the groups hold 880 cells and 111.13 um2 (1.52% of the top's 7,304.4 um2 of cells), four inverters a group, and every register of the sequencer (378, mean 13.2 um, at most 22.3 um), the ring node (96, 8.1 and 15.0 um), the crossing (81, 18.3 and 22.8 um) and the reset synchronizers (4, at most 18.9 um) lies within 22.8 um of a spare flop (reports/spares_distance.txt). The spare scan flops are on the tree and in chains 8 and 9 (4,003 flops each), and the synchronizer-kind flops of the west groups near the ring node are on `ring_clk`. The hand-off folder holds the list of spares (release-5).
- The metal-only change flow (eco/, doc/flow.rst section 11): a patched copy, the whole patched synthesis for `equiv`, the cone synthesized alone onto the spare kinds, the group choice by wire length with its refusal (shown on a cone of ten flops, run eco-1), the splice, hold repair from spare hold cells, and a route of the touched nets alone, with a sign-off configuration that keeps the base's layers, pins and outline (`[frozen]`). The GDS of the top is written without a time stamp, and the change's base is checked against signoff/base_of_record.txt, now release 1.3's (commit ad4b1b9, 8 threads, tile at 4 threads, hashes of full-11's final database, DEF and GDS); the check passed on full-11's base and stopped on a differing DEF in run eco-1.
- The rehearsal change `eco/collision_flag` (a sticky core bit set by an error 2 and cleared by an accepted command, carried to `ring_clk` through a new two-stage synchronizer and read as RING_STATUS[1]), with its bench items in `eco/collision_flag/tb.patch`. On spare-1's base (run eco-2) it took 20 spares of groups `w05` and `w06`, no hold cell, and 86 nets routed again with 0 markers, and `signoff run signoff/eco_collision_flag.toml` gave SIGNOFF PASS with 29 checks (`[frozen]` 0 cells added, removed, resized or moved, 75 nets rerouted, `equiv`, `crossings`, the patched bench). The scan shift simulation of its netlist and the reset runs of its RTL pass.
- Release 1.2's clock items, at their cause (runs spare-2 and full-11): the north band's register spread falls from 95.3 ps to 40.2 ps at SS after the tree, by band sections with subtrees of their own; the SRAM branch is built of cells from `clkbuf_trunk_3`, with a lead of 146.8 ps at SS after the tree; the A feeder's useful skew is derived again on the new tree (three buffers instead of four). In full-11 the SRAM inputs hold 64 hold cells (full-10: 576) and the top 2,718 in all (full-10: 3,051).
- The cause of full-10's DRT-1231 on `u_recip.scaled_data_q[6]/SE`: the kept wire of its net ended on the pin across a line of the router's first iteration, on the far side from every access point of the pin. Such wires are released with the edited nets (flow/lu_engine/route_lib.tcl). The ECO stage's 56 minutes in full-10 were about 29 minutes of `repair_design`, 23 minutes of detailed route and 4 minutes of the rest.

- The specification, the interface document, the integration datasheet and the review table (doc/), with the rules of both earlier reviews and the nine findings of the clock structure review (C1 to C9).
- The bit-exact reference model and its vectors, and the whole RTL at full size with `COLUMNS` = 8. The RTL was frozen at 43d9720 and changed twice since, each with its reason: one clock gate between `clk` and any top register (report engine-full-1, 119ef09, proved equal to the frozen RTL by `make gate-equiv`), and no input port on a clock gate enable (run flat-1, 87971b7).
- Benches, coverage, mutants (both survivors of the top proved equivalent outside sign-off), gate-level simulation and equivalence at both levels.
- The top's clock structure by script (flow/lu_engine/clock.tcl, specification section 6.1, [runs/arrival_trials.rst](runs/arrival_trials.rst), picture doc/images/lu_engine_clock_arrival.png): trunk and H-tree to the tile pins, and a register clock fed by arrival, each gate and region branch from the latest trunk or H-tree point that reaches it in time, with its own root delay chain balanced at SS and FF. The tile side carries 80.5 ps of delay in 3 stages (full-9: 337.8 ps in 13), the routed register mean is 619.3 ps at SS (827.0 ps) and the SRAM lead 124.3 ps (116.6 ps), by `make build/lu_engine/reports/6_final_clock_anatomy.txt` (full-10; baseline-1 for full-9). Port skew, clock slew and skew across tiles pass.
- The top's power grid ([runs/engine_ir.rst](runs/engine_ir.rst)): IR drop 1.63% and 1.61% at the top and 2.01% and 1.96% with the tile.
- Setup repair with SLVT swaps at every repair stage, slew, setup and hold repair on the global routes, and an ECO on the routed top with hold cells at failing inputs and useful skew at the A feeder's conversion ([runs/engine_repair.rst](runs/engine_repair.rst)): top setup from -123.7 ps to -23.7 ps, slew misses from 523 to 18 pins, capacitance misses from 87 to 0. Hold cells counted by cause, port buffers on every port.
- The hand-off: `make handoff` with manifests (run release-4: tile 16 files and top 14, each with its min views and SDCs that stand alone, `make handoff-sdc-check` equal within 0.0001 ps in all 12 modes and corners), the committed LEF and Liberty views of both levels (views/, the top's from full-10, the tile's written from full-8's tile database and equal to full-9's), the model check and a planted fault for each own check.
- The tile: SIGNOFF PASS, its database repeated exactly in the clean runs full-3 to full-11.
- The top's far clock sinks (stage 5_6_sinks), for every register and latch on any tree buffer, with a buffer beside far registers that have no nearer leaf, and the last setup, hold and slew edits (stage 5_7_clean), with only the changed nets routed again. Full-7's two synchronizer clock pins at 77.9 ps are buffered since full-8, and the worst clock slew is 34.1 ps in full-10 (89 registers moved there).
- The Liberty views of both levels ([doc/flow.rst](doc/flow.rst), section 10.4): `write_timing_model` ignores the SDC's derates, counts the output load and the input driver twice and writes only the latest clock to output. Both levels' views are now written from undriven and unloaded ports, with derated setup and hold and a min view per corner, which the top's flow reads for the tiles' hold. None of the 11,040 arcs lies outside the limit (full-10). `make integration-tables` takes every shortest clock to output from the min views, and the ring hop allows a lag of 94.2 ps at FF (doc/integration.rst section 4.3).
- One `make signoff` from a clean checkout with SIGNOFF PASS at both levels and all 16 steps passing (full-10, 14,449 s from the clone). The top's views and the record of the figures that moved were committed from that run (92defbb) before its sign-off steps, with no flow input changed.
- Release 1.2: `make handoff` and `signoff run --release` on each level (release-4) give SIGNOFF PASS at both levels, the release faults included. Tagged v1.2.
- The top's hold cells within the plan: 3,051 against 4,300 (full-10; full-9: 9,752). The scan chains 8 to 10 are stitched after the tree in its depth-first order (7,206 of the 8,004 links within one leaf buffer, 261 scan shift hold cells; full-9: 5,001), and the repair stage shares one delay cell behind each input port buffer where all its paths miss hold. The top_cells row is taken out of signoff/pending.
- Route stages that meet a pin without access point (DRT-1231) on a net that no edit touched, which a second route in the same session cannot mend, list the net and run again in a new session (doc/flow.rst section 9.6, run arr-route-4).
- The routing procedures of hold.tcl, eco.tcl and detail_route.tcl are folded into flow/lu_engine/route_lib.tcl, and runs/signoff.csv holds full-11's record (with full-10's for the figures that did not move).
- Release 1.1: `make handoff` and `signoff run --release` on each level (release-3) give SIGNOFF PASS at both levels. Commit 4080ae6 is tagged v1.1.
- Release 1.0: `signoff run --release` on each level (release-2) gave SIGNOFF PASS at both levels. Commit c6b3d9f is tagged v1.0. It holds the tile's views from the old writer.

Open (each in signoff/pending with its figure and cause, where it is a figure):

- Total power at the workload's activity: 174.83 mW in full-11 (clock network 5.71 mW) against the target of release 1.2's 174.14 mW. Traced and tried in [runs/target_trials.rst](runs/target_trials.rst): the spares' own cells take 0.149 mW, and the tree builder's dummy loads in the band sections 0.202 mW; without the dummy loads and with `BUFx12f` leaf buffers (trial p4, not in this release) the top came to 174.28 mW, still 0.14 mW over; larger leaf clusters (p6, p8) are lower after the tree but were not taken to sign-off.
- The rehearsal on release 1.3's base is not done: its base check passed and its plan placed 20 spares in `w05` and `w06` (8 inverters now, with four a group), after `eco/plan.py` was mended to read the spare list's new column (96e94cf), but its route was ended by the kernel for want of memory beside the release's sign-off runs. The change is signed off only on spare-1's base (eco-2). The rebuild of a base from its recorded commit (`make eco-base` without `ECO_BASE`) has not been run.
- SRAM input hold cells meet the target in full-11 (64 against 100) but not by design: with the same tree, spare-2 took 179. The write registers of `u_writeback` launch into the SRAMs and capture from the spine registers over two short paths, and their clock parts early from both sides' clocks; the two designed changes tried (repeaters on the SRAM branch, the write gate fed from the SRAM feed) cleared the SRAM inputs and moved the misses to other paths ([runs/target_trials.rst](runs/target_trials.rst), section 2).
- The top's detailed route in full-11 was ended once by the kernel for want of memory beside trial runs, and the flow was started again in the same clone (runs/full_11.rst).
- DRT-1231 still stops some route sessions on pins whose nets have no wire end across a route line (spare-1's clean stage, spare-2's hold stage); a stopped session also releases the nets of the cells within 2 um and the nets whose M1 or M2 wires or vias cross the cell, and the stage passes in a later session. Full-11's hold stage passed in its first session. The cause is not known.
- The groups in the middle of the north band (`n05`, `n06`) lie where the global route already uses about 70% of M2 to M4 (reports/5_1_spare_room.txt), so a change there has less room for its wires than elsewhere. No room was kept free around the groups by the placer.
- The `ring_clk` clear flops of the west spare groups lengthen the longest `ring_clk` path of the top's views from 72.0 to 124.6 ps at SS, and raise the largest `ring_in_data` hold requirement from 8.7 to 24.2 ps at SS (doc/integration.rst sections 4.2 and 5.2).
- The other top paths took more hold cells than in full-10 in the trials (spare-2: 1,980 against 1,376; full-11: 1,900), not traced by class.
- Skew across tiles rose from 24.3 ps (full-9) to 32.0 ps (full-10) and 35.2 ps (full-11) at SS (limit 100 ps), and the tile pins spread by 6.9 ps after the tree.
- `make signoff` took 5.6 hours from a fresh clone in full-11 (20,175 s, with the ended first start of the top and the wait before the second in it; ECO 74 minutes beside trial runs), and 4.0 hours in full-10.
- The min views keep the latest path's transition tables, and their derated setup and hold figures agree with the model check by construction, since both are timed on the same routed level.

## Building and testing

The project needs the machine's `signoff` command (the project's sign-off), Yosys with read_slang, OpenROAD and OpenSTA, KLayout, Verilator 5, Icarus Verilog 12 or later, Python 3.11 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. Nothing of the kit is copied into this repository.

The test command is:

    make ci

It runs the model tests, checks that the committed vectors equal the generator's, compares the locked limits, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the four-state reset run, the pivot turnaround measurement, the first flit after a ring reset, and the planted failures of all three and of the clock gate equivalence, the tile flow through global placement with `signoff run --early` and the floorplan and scan check, the top's synthesis with `signoff run --early`, and the floorplan check on a planted bad database. CI calls it from `.ci/run`, which installs pytest first. In run ci-22 (commit 84e6be1) its steps took 1,841 s at low priority beside a sign-off run, in ci-21 (14be85e) 1,062 s beside a layout run, and 737 s on an idle machine in ci-20 (commit a4038d9, tag v1.3).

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
