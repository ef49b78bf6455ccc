==================
Twine-LU run table
==================

Every run that decided something is listed below, failed ones too, with
the commit whose files it used. Runs on a tree with changes not yet
committed name the commit they started from. Timing is at SS in ``func``
with 5% OCV and 38 ps of setup uncertainty. Placement runs use ideal
clocks, and hold is not repaired before the clock tree. Overflow and DRC
are "not run" where the run stopped before global or detailed routing.

.. table:: Runs

   ==============  =======  =========  ==============  =========  =========  =========  ========  =======  =====================================  =====================
   Run             Commit   Level      Stage reached   WNS        TNS        Hold WNS   Overflow  DRC      Area                                   Record
   ==============  =======  =========  ==============  =========  =========  =========  ========  =======  =====================================  =====================
   tile-place-1    2788f48  lu_tile    placement       +12.4 ps   0          -68.0 ps   not run   not run  51.5 x 51.3 um, 10,941 cells, 58.6%    tile_place_2.rst
   tile-place-2    eb9cc51  lu_tile    placement       +5.7 ps    0          -68.0 ps   not run   not run  53.2 x 53.5 um, 12,096 cells, 58.2%    tile_place_2.rst
   engine-place-0  0e84e51  lu_engine  placement       -284.0 ps  -19.82 ns  -134.1 ps  not run   not run  334.4 x 382.3 um, 42,240 cells, 59.8%  lu_engine_place_1.rst
   engine-place-1  0e84e51  lu_engine  global place    -251.2 ps  -10.77 ns  not run    not run   not run  334.4 x 382.3 um                       lu_engine_place_1.rst
   engine-place-2  0e84e51  lu_engine  global place    -87.2 ps   -5.44 ns   not run    not run   not run  334.4 x 382.3 um                       lu_engine_place_2.rst
   engine-place-3  0e84e51  lu_engine  global route    -150.9 ps  -7.02 ns   not run    5,866     not run  334.4 x 382.3 um                       lu_engine_place_3.rst
   engine-place-4  0e84e51  lu_engine  placement       -103.4 ps  -5.81 ns   -134.4 ps  not run   not run  334.4 x 382.3 um, 59.8%                lu_engine_place_4.rst
   engine-place-5  052ab49  lu_engine  placement       -145.7 ps  -1.93 ns   -134.1 ps  5,590     not run  334.4 x 382.3 um, 39,419 cells, 59.5%  lu_engine_place_5.rst
   unit-count-1    8595e03  lu_engine  synthesis       n/a        n/a        n/a        not run   not run  38,161 cells, 5,096 um2 of cells       this table
   engine-mut-1    097f8d6  lu_engine  bench, mutants  n/a        n/a        n/a        n/a       n/a      bench fails on the Yosys reading       engine_mutants_1.rst
   engine-mut-2    8595e03  lu_engine  bench, mutants  n/a        n/a        n/a        n/a       n/a      25 of 30 and 16 of 20 caught           engine_mutants_1.rst
   ci-1            8595e03  both       CI              n/a        n/a        n/a        n/a       n/a      10 steps passed, 1 failed, 14 min      this table
   ci-2            1302139  both       CI              n/a        n/a        n/a        n/a       n/a      11 steps passed, 0 failed, 14 min        this table
   tile-full-1     2fa0978  lu_tile    sign-off        +3.4 ps    0          +8.6 ps    0         0        53.2 x 53.5 um, 13,293 cells, 63.5%    tile_full.rst
   tile-full-2     2fa0978  lu_tile    sign-off        +3.4 ps    0          +8.6 ps    0         0        53.2 x 53.5 um, 13,293 cells, 63.5%    tile_full.rst
   tile-full-3     15739ca  lu_tile    sign-off        +16.0 ps   0          +14.8 ps   0         0        55.7 x 55.6 um, 13,307 cells, 58.3%    tile_full.rst
   tile-full-4     a7b3a99  lu_tile    sign-off        +16.0 ps   0          +14.8 ps   0         0        55.7 x 55.6 um, 13,307 cells, 58.3%    tile_full.rst
   engine-full-1   e8a96e8  lu_engine  sign-off        -332.7 ps  -29.2 ns   -41.3 ps   0         58,877   334.4 x 405.0 um, 48,395 cells, 60.2%  engine_full.rst
   engine-lvs-1    e8a96e8  lu_engine  lvs, crossings  n/a        n/a        n/a        n/a       n/a      LVS clean, crossings pass              engine_full.rst
   engine-drc-1    e8a96e8  lu_engine  drc             n/a        n/a        n/a        n/a       0        279 of 1,394 windows                   engine_full.rst
   flat-1          e8a96e8  both       flat timing     -359.4 ps  -29.5 ns   -41.3 ps   n/a       n/a      skew across tiles 123.3 ps at SS       engine_full.rst
   ci-3            15739ca  both       CI              n/a        n/a        n/a        n/a       n/a      11 steps passed, 0 failed, 13 min      this table
   scan-1          e8a96e8  both       scan shift      n/a        n/a        n/a        n/a       n/a      13 chains of both levels shift         this table
   ci-4            7ea4782  both       CI              n/a        n/a        n/a        n/a       n/a      12 steps passed, 0 failed, 13 min      this table
   engine-ir-1     f327a74  lu_engine  IR estimate     n/a        n/a        n/a        0         not run  IR 3.19% and 3.52% on the old grid     engine_ir.rst
   engine-ir-2     6570505  lu_engine  placement       not run    not run    not run    0         not run  IR 1.64% and 1.62% on the new grid     engine_ir.rst
   ideal-1         43d9720  lu_engine  placement       +4.9 ps    0          -6.9 ps    not run   not run  ideal clocks, engine-full-1 placement  engine_clock.rst
   clock-trial-1   f327a74  lu_engine  clock tree      n/a        n/a        n/a        not run   not run  trials 1 to 8 of the tree script       engine_clock.rst
   clock-trial-9   73bff35  lu_engine  clock tree      n/a        n/a        n/a        not run   not run  trials 9 to 11 of the tree script      engine_clock.rst
   full-1          9220445  both       tile flow       n/a        n/a        n/a        n/a       n/a      make signoff, stopped for trial 9      this table
   full-2          1cf7662  both       tile flow       n/a        n/a        n/a        n/a       n/a      make signoff, stopped for repair       this table
   ideal-2         1cf7662  lu_engine  placement       +40.4 ps   0          -6.9 ps    not run   not run  ideal clocks, RTL of 87971b7           engine_clock.rst
   engine-trial-1  1cf7662  lu_engine  repair          -224.2 ps  -45.6 ns   +10.0 ps   0         not run  5,675 hold cells                       engine_clock.rst
   repair-trial-1  1cf7662  lu_engine  repair          -49.4 ps   -0.45 ns   +10.0 ps   not run   not run  7,438 hold cells                       engine_clock.rst
   clock-trial-12  1cf7662  lu_engine  clock tree      n/a        n/a        n/a        not run   not run  leaves of 14 within 20 um              engine_clock.rst
   ci-5            8a16086  both       CI              n/a        n/a        n/a        n/a       n/a      12 steps passed, 0 failed, 16 min      this table
   full-3          147d695  both       sign-off        -123.7 ps  -1.49 ns   -19.4 ps   0         0        334.4 x 405.0 um, 48,786 cells, 60.2%  full_3.rst
   tile-full-5     147d695  lu_tile    sign-off        +16.0 ps   0          +14.8 ps   0         0        55.7 x 55.6 um, 13,307 cells, 58.3%    full_3.rst
   ci-6            cd49951  both       CI              n/a        n/a        n/a        n/a       n/a      12 steps passed, 0 failed, 14 min      this table
   full-5          2ac6fe3  both       sign-off        -15.8 ps   n/a        +2.3 ps    0         0        334.4 x 405.0 um, 55,905 cells         full_5.rst
   top-final-1     3a0ef02  lu_engine  sign-off        +10.5 ps   0          +5.8 ps    0         0        334.4 x 405.0 um, 53,057 cells         engine_hold.rst
   full-6          e2f6caa  both       sign-off        -2.5 ps    -2.5 ps    +4.8 ps    0         160      334.4 x 405.0 um, 53,685 cells         full_6.rst
   ==============  =======  =========  ==============  =========  =========  =========  ========  =======  =====================================  =====================

Runs full-1 and full-2 are ``make signoff THREADS=8`` in fresh clones. Each
was stopped during the tile's flow, full-1 when clock-trial-9 changed the
tree and full-2 when engine-trial-1 showed the repair's port hold cells,
so neither reached a verdict. engine-trial-1 is the top's flow of commit
1cf7662 in the working build, and repair-trial-1 the repair of commit
90f65ba on its tree.

The engine-place runs 1 to 4 place the scan netlist of engine-place-0
(RTL of commit 0e84e51) with the floorplan scripts as they stood at each
run, so that only the floorplan changes between them. Only the scripts of
the last of them were committed, in 052ab49. Run 5 places the RTL
of commit e58f0ed with the floorplan scripts of commit 052ab49, and its
overflow comes from a global route of its placement. unit-count-1 is a synthesis
of the top with each unit kept as its own module, made only to count the
units (doc/specification.rst, section 3). ci-1 ran ``.ci/run`` in a fresh
clone: its one failure was the top's mutant bar (25 of 30 against 26),
answered since by better tests in the top bench. ci-2 ran it again on
commit 1302139 and passed every step in 803 s of steps. The function runs below
are ``signoff run --only`` runs outside CI.

.. table:: Function runs

   ==============  ================  ========================================================================================================================================================================================================
   Run             Commit            Result
   ==============  ================  ========================================================================================================================================================================================================
   tile-mut-1      eb9cc51           tile bench 4 runs pass; mutants 30 of 30 and 20 of 20 (29 of 30 with --seed 2)
   engine-mut-3    1302139           top mutants 28 of 30 and 18 of 20 (28 of 30 and 19 of 20 with --seed 2)
   func-1          1302139           top bench 11 runs pass; schur_cycles 4,209, array_macs_per_cycle 64.00
   review-1        2fa0978, 43d9720  top bench with the stalls run and the second review cases: 12 runs pass on both RTLs
   reset-sync-1    43d9720           first flit on the fourth edge taken in 800 of 800 trials; on the third, lost in 84 of 160
   func-2          15739ca           coverage 100% of lines and branches at both levels; top mutants 29 of 30 and 18 of 20 (ci-3)
   engine-mut-4    f327a74           top bench 12 runs pass; mutants 29 of 30 and 18 of 20, the three survivors of ci-3
   equiv-1         f327a74           survivor lu_feed_b.sv line 206 proved equivalent by a formal miter; its plant fails
   bench-ports     f327a74           port lists in ``tb/*_ports.svh`` (c7e7d84): both benches pass, coverage 100% and 100% at both levels
   engine-mut-5    43743fe           after the clock gate change: bench 12 runs pass; mutants 29 of 30 and 19 of 20
   equiv-2         43743fe           survivor lu_feed_b.sv line 206 proved equivalent again, miter with the new gate ports
   model-trial-1   f327a74           tile SS sessions of the model check without derates: raw setup and hold within 0.01 ps of the routed figures; clock to output 366.2 ps through the model, 368.6 ps routed with derates (``scan_out[0]``)
   model-check-1   5601127           Liberty models against their routed levels: FAIL, 9,348 of 11,100 arcs outside 5 ps or 2%; the top's insertion counted the tile clock pins
   model-check-2   5a20377           the same with the tile clock pins left out of the top's insertion: FAIL, 9,346 of 11,100 arcs (doc/flow.rst, 10.4)
   faults-1        5601127           ``signoff run --only faults,rebuilt``: tile 7 of 7 faults caught, top 4 of 4 outside the release, views equal (4 of 4 each)
   handoff-2       3bd3a53           ``make handoff``: tile 11 files, top 9 files, each folder with its manifest
   release-tile-1  3bd3a53           ``signoff run signoff/lu_tile.toml --release`` with the script edits of aed4b07: SIGNOFF PASS, 29 checks, faults 7 of 7, rebuilt 4 of 4
   flat-fault-1    b3da293           flat timing and skew with ``tests/faults/flat_tile_slow.patch``: setup WNS -640.9 ps at ``u_tile_2_1/u_pe_0_1/add_sum_q[26]/D``; skew across tiles 150.2 ps at SS, inside 23.7 ps (``u_tile_2_1``)
   selftest-1      85c6ed3           ``make own-selftest``: 6 of 6 plants caught, the model plant as the worst arc (+83.8 ps, ``a_in_data[31]`` setup at SS), in 14 minutes
   rtl-1           87971b7           top bench 16 items pass, coverage 100% (1,175 lines, 535 branches), mutants 29 of 30 and 19 of 20; 36,851 cells at synthesis
   gate-equiv-1    8df0cbe           ``make gate-equiv``: 14,615 matched signals of 119ef09 proved equal to 43d9720; its plant leaves 2,048 unproven
   gate-audit-1    87971b7           no input port reaches a clock gate enable in the synthesized top (st_ready reached 5 before 87971b7)
   slvt-trial-1    62ac3f6           top repair stage with SLVT given back after the slew repair, SLVT buffers barred: 0 swaps, setup -36.1 ps after repair (engine_repair.rst)
   slvt-trial-2    3dbf020           tile tree, four dont-use orders: SLVT swaps only while SLVT buffers are free (963 swaps), none otherwise
   eco-trial-1     3dbf020           top ECO on full-3's routed database: crash at the first cell swap in the router's callback
   eco-trial-2     35df933           the same with resizes after the new global route: crash on a stale path end
   eco-trial-3     6dc4159           ECO at SS, TT, FF with hold cells at failing inputs: setup -90.9 ps SS, hold -54.8 ps FF on 80 SRAM inputs (SRAM feed 56 ps slower after the second route)
   route-trial-1   35df933, 47046a7  repair stage with SLVT: +3.2 ps after setup, -27.5 ps after hold; repair on global routes, routed -34.7 ps and -11.7 ps; after its ECO -69.7 ps SS, hold -17.3 ps FF
   eco-trial-4     89cb60b           ECO with clock wires kept: detailed route stopped on clock nets whose pins it did not reach
   eco-trial-5     cb6dc1b           ECO with a 20 ps hold margin: 4,872 cells, crash in the router's incremental update (GRT-0228)
   full-4          47046a7, 9b8d1fe  both levels from a clean checkout (ECO onward at 9b8d1fe): tile SIGNOFF PASS; top FAIL, setup -23.7 ps SS, hold -52.4 ps SS, 18 slew pins (full_4.rst)
   eco-trial-6     173a1c9           ECO with the useful skew ahead of the hold cells and long wires split, on route-trial-1's routed database: slew and capacitance clean, setup -37.6 ps SS, hold -38.6 ps SS, -24.7 ps TT, -20.3 ps FF (OpenROAD, flow SDC)
   ci-7            0be21b3           ``bash .ci/run`` in a fresh clone with an empty HOME: 12 steps pass, 873 s of steps
   equiv-3         cc31233           survivor lu_feed_a.sv line 245 proved by three formal checks (sequencer gap, A lanes, tile operands) and a reading of the array's wiring, line 206 again, all four plants fail, 21 min
   bench-noise-1   e2f6caa           top bench with every scan input driven at random on each falling edge while scan_en is 0: 16 of 16 items bit-exact on RTL (``signoff run --only bench``)
   ci-8            e2f6caa           ``bash .ci/run`` in a fresh clone with an empty HOME: 12 steps pass, 1,008 s
   ci-9            b51cd87           ``bash .ci/run`` in a fresh clone with an empty HOME: 12 steps pass, 934 s
   crossings-1     6bd245f           ``signoff run --only crossings`` on full-6's top with the new entry for ``scan_in`` in func: pass
   clean-1         074b7f2           clean stage on full-6's hold database in a second clone, then final, GDS and views (THREADS=12, 1,317 s): 20 SLVT swaps, 19 port hold cells, 1 slow net split, 53 far registers moved, 104 nets routed, 0 router markers; top SIGNOFF FAIL, 29 passed, failed slack only (hold -9.2 ps at FF, 14 endpoints, behind moved registers), setup +7.6 ps, clock slew 36.3 ps
   clean-2         2dada85           sink and clean stages on full-6's hold database in a second clone, then final, GDS and views (THREADS=6, about 51 min): 58 registers moved, 21 SLVT swaps, 78 delay cells, 1 slow net split, 0 router markers; top SIGNOFF OPEN, 30 passed, record open; setup +6.8 ps SS, hold +6.3/+9.4/+7.0 ps SS/TT/FF; flat timing PASS +7.4/+4.2 ps; scan shift PASS; model check FAIL 9,075 of 11,040 (clean_2.rst)
   record-2        e94bca3           ``signoff run --record`` on clean-2's top: 16 figures written to runs/signoff.csv; FAIL only because the pending row of the record had to go (30 passed)
   final-2         e18702f           ``signoff run`` on clean-2's top with the record renewed: SIGNOFF PASS, 31 checks, 1,572 s
   det-1           9c0b435, 60ec9e3  two clones from full-7's tile and top synthesis, side by side at THREADS=3: floorplan to clock tree byte for byte equal at 9c0b435, repair stage different (two hold cells mirrored apart by optimize_mirroring); at 60ec9e3 the repair stage and global route (THREADS=2) equal; detailed route not compared (one clone stopped by the kernel's out-of-memory killer, the other then stopped)
   ci-10           60ec9e3           ``bash .ci/run`` in a fresh clone with an empty HOME: 12 steps pass, 1,298 s of steps on a loaded machine
   full-7          0fe5a74, e94bca3  both levels from a clean checkout (full_7.rst): tile SIGNOFF PASS, databases and views equal to full-6's; top SIGNOFF FAIL on rebuilt (other layout than clean-2's views) and clock slew 77.9 ps at TT on two synchronizer clock pins in u_ring_cdc; slack passes (setup +6.7 ps SS, hold +7.1 ps FF in the stage's own report)
   handoff-3       9c0b435           ``make handoff RUN=release-1`` on the tile of full-6 and the top of clean-2: tile 11 files, top 9 files, views equal to the committed ones (release_1.rst)
   release-1       60ec9e3           ``signoff run --release`` of both levels in a slim clone of the final databases: tile SIGNOFF PASS, 29 checks; top SIGNOFF FAIL, 30 passed, faults failed because the flat timing and skew faults' fault-free copy lacked a file their needs name (also in a first attempt in clean-2's 22 GB build); own-plant-flat and own-plant-skew fail as planted
   sink-fix-1      69a09f3           the new sink stage on a copy of full-7's hold database, then the clean stage: the two far synchronizer stages of ``clknet_1_1_0_clk_regs`` each get a ``BUFx4`` beside them, 75 registers moved as in full-7; clock slew report over all 8,015 register clock pins, worst 72.2 ps at SS, none over 75 ps; clean stage after it: setup +6.7 ps SS, hold +8.8, +11.8, +7.1 ps at SS, TT, FF, 94 delay cells
   relfault-1      69a09f3           ``signoff run --only faults`` in release-1's slim clone (60ec9e3, with this commit's configuration) on its databases, with the flat timing and skew faults made ordinary for the run (``release = true`` taken out of that copy's configuration) and reading the flow's netlists and extractions: 6 of 6 faults pass, 1,010 s
   model-fix-1     d6b34a1           top views written again from full-7's final database with undriven and unloaded ports, derated checks and min views, then ``scripts/model_check.py`` on them with full-7's tile views: top 0 of 7,470 arcs outside, worst -0.5 ps; tile 3,468 outside (old writer), worst +41.7 ps; the tile's planted setup arc is still named worst (+87.1 ps)
   ci-11           d6b34a1           ``bash .ci/run`` in a fresh clone with an empty HOME: 12 steps pass, 1,068 s of steps on a machine running other jobs
   full-8          d7bd4d0, 54ccab3  both levels from a clean checkout (full_8.rst), views committed from its own flow step as 0c607fd before its sign-off steps: tile SIGNOFF PASS, 29 checks, equal to full-7; top SIGNOFF PASS, 31 checks (setup +10.2 ps SS, hold +7.0 ps FF, clock slew 36.6 ps TT, rebuilt and record pass); every own check passes except the model check (3,468 tile arcs outside; the top 0)
   handoff-4       c6b3d9f           ``make handoff RUN=release-2`` on full-8's databases: tile 11 files, top 12 files with the min views
   release-2       c6b3d9f           ``signoff run --release`` of both levels in full-8's clone: tile SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 31 checks, faults 7 of 7 with the release faults; tagged v1.0
   ci-12           6cefa65           ``bash .ci/run`` in a fresh clone with an empty HOME: 12 steps pass, 833 s of steps
   model-fix-2     7766c5c           tile views written again from full-8's tile database by the new tile view stage, then ``scripts/model_check.py --levels lu_tile --flat`` on them: 0 of 3,570 arcs outside, worst -2.4 ps (flat insertion of ``u_tile_0_0`` at SS)
   full-9          7766c5c, 4080ae6  both levels from a clean checkout (full_9.rst), top views committed from its own flow step as 4080ae6 before its sign-off steps: tile SIGNOFF PASS, 29 checks, views equal to the committed ones; top SIGNOFF PASS, 31 checks (setup +20.2 ps SS, hold +7.0 ps FF, clock slew 36.1 ps TT, rebuilt and record pass); all 16 steps of ``make signoff`` pass, model check 0 of 11,040 arcs outside
   ci-13           562fef1           ``bash .ci/run`` in a fresh clone with an empty HOME, held to 7 cores beside full-9: 12 steps pass, 1,220 s of steps
   release-3       4080ae6           ``make handoff RUN=release-3`` (tile 14 files with its min views, top 12) and ``signoff run --release`` of both levels in full-9's clone: tile SIGNOFF PASS, 29 checks; top SIGNOFF PASS, 31 checks, faults 7 of 7 with the release faults; tagged v1.1
   ci-14           46062e3           ``bash .ci/run`` in a fresh clone with an empty HOME, held to 7 cores, partly beside release-3: 12 steps pass, 1,222 s of steps
   baseline-1      b77c5d5           ``flow/lu_engine/clock_anatomy.tcl`` on full-9's ``4_2_cts.odb``, ``4_3_repair.odb`` and ``6_final.odb`` (baseline_1.rst): register mean 869.1 ps, tile pins 717.8 ps with 340.7 ps of tile-side delay, SRAM lead 139.2 ps at SS; 1,674 clock cells, 385.82 um2; clock power 5.36 of 174.56 mW; 4,369 of 5,336 scan link hold cells on links between gates
   arrival-1       2fd1e36           arrival-1 to arrival-12, trials of the arrival-fed top clock on full-9's ``3_place.odb`` (arrival_trials.rst), trials 1 to 8 on uncommitted trees from b77c5d5; trial 11 (6cfd160): register mean 640.7 ps against 634.4 ps at SS, tile-side delay 81.7 ps, SRAM lead 142.4 ps, north spread 95.3 ps; trial 12 (2fd1e36) byte-equal to trial 11
   arr-route-1     b77c5d5           trial 8's clock, tree-ordered scan chains and the repair stage on full-9's placement: 3,148 hold cells after repair, setup -131.2 ps after hold repair (capture to spine registers 63 ps apart at FF); stopped in global routing
   arr-route-2     6cfd160           the top from full-9's ``3_place.odb`` through the final stage with the flow of 6cfd160 (clock stage byte-equal to trial 11): 1,368 hold cells after repair (7,234 in full-9), setup +32.6 ps, TNS 0; global route 0 overflow; detailed route 0 violations; ECO 713 register and 408 SRAM input cells, 2,924 hold cells after the ECO (9,399 in full-9), setup +22.8 ps; the hold stage (49 cells) stayed at 1,451 router markers for 62 detailed route iterations after a DRT-1231 retry, and was stopped in its marker rounds
   arr-route-3     aab9f69           arr-route-2's ECO database through the hold stage with a fallback, not committed, that removes every signal wire and routes the top again when over 200 markers are left: the same DRT-1231 retry and 1,451 markers, and after the full route again 1,451 markers, every one at a place that the first route also marked; stopped. The stage's database written just before its detailed route and routed in a fresh session stops with DRT-1231 on the same pin (``u_recip.scaled_data_q[6]/SE``), although the nearest new cell of the stage stands 9.5 um from it
   ci-15           3a8b9ca           ``bash .ci/run`` in a fresh clone with an empty HOME, held to 7 cores beside arr-route-2: 12 steps pass (the four-state reset run among them), 1,178 s of steps
   arr-route-4     2594e05           arr-route-2's ECO database, unedited, routed by ``detailed_route`` alone in a fresh session: DRT-1231 on ``u_recip.scaled_data_q[6]/SE`` at 80% of the first iteration, with 0 markers before it; with that pin's net (``net14008``) released, the first iteration passed. Then the hold stage with new sessions (``flow/lu_engine/route_lib.tcl``), 8 threads: first session stopped on that pin and listed its net (533 s); second session 49 cells, 1,382 nets routed again, 0 router markers after 5 iterations; setup SS +33.6 ps, hold SS +7.8, TT +15.4, FF +5.5 ps; clock slew 88.0 ps at SS on ``u_stream.st_data_q[99]/CLK``, 5 of 8,007 pins over 75 ps before the sink stage; sink and clean stages with 0 markers; ``signoff run --only layout,timing``: 14 checks pass, setup SS +33.6 ps, hold FF +7.1 ps, port skew 35.9 ps, clock power 5.13 mW; 3,051 hold cells, 47,713 placed cells; flat timing and skew pass (arrival_trials.rst, section 6)
   ci-16           05bc45f           ``bash .ci/run`` in a fresh clone with an empty HOME, held to 7 cores beside the release run of 1.2: 12 steps pass, 1,026 s of steps
   full-10         2594e05, 92defbb  both levels from a clean checkout (full_10.rst), release 1.2; top views and the record of its moved figures committed from its own flow step as 92defbb before its sign-off steps: tile SIGNOFF PASS, 29 checks, database equal to full-9's; top SIGNOFF PASS, 31 checks (setup +33.6 ps SS, hold +7.1 ps FF, port skew 35.9 ps, clock slew 34.1 ps TT, rebuilt and record pass); all 16 steps of ``make signoff`` pass; 3,051 hold cells, 47,713 placed cells, 174.14 mW, clock network 5.13 mW; 14,449 s from the clone
   release-4       92defbb           ``make handoff RUN=release-4`` (tile 16 files, top 14, with the standalone SDCs; ``make handoff-sdc-check`` equal within 0.0001 ps in 12 modes and corners) and ``signoff run --release`` of both levels in full-10's clone: tile SIGNOFF PASS, 29 checks, faults 7 of 7; top SIGNOFF PASS, 31 checks, faults 7 of 7 with the release faults; tagged v1.2
   ci-17           f9213ca           ``bash .ci/run`` in a fresh clone with an empty HOME, on an idle machine: 12 steps pass, 738 s of steps
   eco-1           1f618c6           change ``collision_flag`` (eco_rehearsal_1.rst): on the trial's ``3_4_spares.odb`` spliced without route, equiv and crossings pass; on a stand-in of release 1.2 with groups w05 and w06, 20 spares, 0 hold cells, 35 nets routed again with 0 markers in 1,551 s at 4 threads; sign-off 25 groups pass (frozen 0 cells moved, 38 nets rerouted; setup +33.6 ps SS, hold +7.1 ps FF), routing, parasitics and lvs fail on one unrouted stand-in net, levels and record fail outside the change
   spare-1         11c61a3           the top from full-10's ``3_place.odb`` with the spare stage (34 groups, 812 cells, 108.15 um2) and release 1.2's flow to GDS, 8 threads (spare_1.rst): chains 8 and 9 of 4,003 flops; west spread 80.0 ps after the tree from the spares south of the ring node; 0 router markers, the clean stage in two sessions (DRT-1231); 3,549 hold cells (1,118 at SRAM inputs); ``--only logic,layout,timing``: 19 checks pass, setup +27.9 ps SS, hold +6.8 ps FF, port skew 42.7 ps; 49,123 placed cells
   eco-2           4a0d363           change ``collision_flag`` on spare-1's final database, its record written from it (eco_rehearsal_2.rst): groups w05 and w06, 20 spares, no hold cell, 86 nets routed again with 0 markers (1,780 s); ``make eco-scan`` 11 chains shift, ``make eco-resets`` pass; ``signoff run signoff/eco_collision_flag.toml``: 28 pass, levels and record fail (no tile run in the work tree, no row); with full-10's tile run copied in and ``--record``: SIGNOFF PASS, 29 checks, frozen 0 cells added or moved and 75 nets rerouted, setup +27.8 ps SS, hold +6.8 ps FF, 174.62 mW
   ci-18           f404433           ``bash .ci/run`` in a fresh clone with an empty HOME, at low priority beside spare-2 and eco-2: 12 steps pass, 1,326 s of steps
   spare-2         9e9376a           as spare-1, with the SRAM branch of cells, band and west strip sections, the ECO's 12 ps SRAM margin, the A feeder at three buffers and ``access_line_nets`` (spare_2.rst): north spread 40.2 ps, west 57.2 ps, south 34.3 ps, SRAM lead 146.8 ps at SS after the tree; 2,877 hold cells after the ECO (177 at SRAM inputs); the hold stage stopped on DRT-1231 in three sessions, and passed in its third session when run again with 45c3b94's release of the cells' nets; 2,897 hold cells (179 at SRAM inputs); ``--only logic,layout,timing``: 19 checks pass, setup +5.1 ps SS, hold +7.0 ps FF, port skew 40.2 ps, 174.83 mW (clock network 5.70 mW); 48,991 placed cells
   p1 to p8        fe39b84           power trials on full-10's ``3_place.odb`` with fe39b84's flow and one change each to the tree (target_trials.rst, section 1): 4_clock_power.txt from 9.680 mW (spare-2) to 8.978 (p1, no dummy loads), 8.765 (p4, and ``BUFx12f`` leaves), 8.467 (p6, clusters of 20) and 8.336 (p8, clusters of 28); p2 and p3 (south band unsectioned) 113 to 117 ps of clock slew at SS, p5 (no ``BUFx12`` levels) north spread 62.2 ps, p7 (160 um sections) no gain; p8's full run was stopped after its detailed route
   c1, s4, a3      fe39b84           SRAM input hold trials with p4's tree (target_trials.rst, section 2): c1 repeaters along the SRAM branch, register target 712.8 ps, 14 SRAM pins below 12 ps at FF on the extracted route but 725 delay cells at global route (p4: 528); s4 channel repeaters only, SRAM lead 165.6 ps, stopped after the tree; a3 write gate fed from the SRAM feed, no write data pin below 12 ps but 181 write register data inputs below 12 ps (p4: 17); spare-2's extracted route: 96 SRAM pins below 12 ps
   p4              fe39b84           p4's tree taken on to the final database at 4 threads beside full-11 (target_trials.rst, section 1.3): after the ECO 5 SRAM input hold cells and 2,875 in all (spare-2: 177 and 2,877); final database 2,935 hold cells (6 at SRAM inputs), sign-off's power check alone 174.28 mW, clock network 5.16 mW (spare-2: 174.83 and 5.70)
   ci-19           b15e9e4           ``bash .ci/run`` in a fresh clone with an empty HOME, at low priority beside full-11 and the trials: 12 steps pass, 1,026 s of steps
   full-11         fe39b84, ad4b1b9  both levels from a clean checkout (full_11.rst), release 1.3 with the spares; the top's detailed route was ended once by the kernel (out of memory beside trial runs) and the flow started again in the same clone; record of moved figures and top views committed from its own flow step as 32558cc and ad4b1b9; tile SIGNOFF PASS, 29 checks, database equal to full-10's; top SIGNOFF PASS, 31 checks (setup +28.9 ps SS, hold +7.0 ps FF, port skew 41.3 ps, clock slew 27.4 ps TT); all 16 steps of ``make signoff`` pass; 2,718 hold cells (64 at SRAM inputs), 48,882 placed cells, 880 spares, 174.83 mW, clock network 5.71 mW; chains 4,003, 4,003 and 137; 20,175 s from the clone
   release-5       ad4b1b9           ``make handoff RUN=release-5`` (tile 16 files, top 15 with the spare list; ``make handoff-sdc-check`` equal within 0.0000 ps in 12 modes and corners) and ``signoff run --release`` of both levels in full-11's clone: tile SIGNOFF PASS, 29 checks, faults 7 of 7; top SIGNOFF PASS, 31 checks, faults 7 of 7 with the release faults; base of record written from full-11; tagged v1.3
   eco-3           96e94cf           change ``collision_flag`` on full-11's final database against release 1.3's record: base check BASE PASS; plan stopped on the spare list's kind column (mended in 96e94cf), then groups w05 and w06, 20 spares (8 INVx1, 3 NAND2, 3 NOR2, 2 AOI21, 1 OAI21, 2 DFFASRHQNx1, 1 SDFHx1); the route was ended by the kernel (out of memory beside release-5) at 80% of its first iteration; not signed off
   ci-20           a4038d9           ``bash .ci/run`` in a fresh clone with an empty HOME, on an idle machine, at the commit of tag v1.3: 12 steps pass, 737 s
   ci-21           14be85e           ``bash .ci/run`` in a fresh clone with an empty HOME, at low priority beside skew-1's top flow: 12 steps pass, 1,062 s of steps
   skew-1          a4038d9, 14be85e  release 1.3 rebuilt in a fresh clone from tag v1.3 (skew_1.rst): top final database, DEF and GDS equal to full-11's by signoff/base_of_record.txt, views equal to the committed ones; at 14be85e top ``--release`` into ``build/signoff/engine_full``: 30 checks pass, 7 of 8 faults caught, ``faults`` fails on the ``ir_sum`` fault's clean command, whose report.json that run had emptied; again into ``build/signoff/engine_release``: SIGNOFF PASS, 31 checks, faults 8 of 8 with ``clock_skew_loop``; tile ``--release`` SIGNOFF PASS, 29 checks; own flat timing PASS (+16.0 ps SS setup, +7.0 ps FF hold); skew inside a tile over all 968 flops of each copy 17.4 ps SS, 11.0 ps FF (slice and port registers alone: the same); the checks of 184a8c1 pass the planted late loop register (17.4 ps), the mended ones fail it (165.5 ps)
   ci-22           84e6be1           ``bash .ci/run`` in a fresh clone with an empty HOME, at low priority beside skew-1's second top release run: 12 steps pass, 1,841 s of steps
   ==============  ================  ========================================================================================================================================================================================================

engine-mut-3 ran on the bench and vectors of commit 1302139 before they
were committed. CI repeats the default draw on every landing (run ci-3).
Of the top's three survivors (lu_feed_b.sv line 206, lu_feed_a.sv line
243, lu_writeback.sv line 138), the first is proved equivalent (run
equiv-1). The other two change a lane operand whose valid and last bits
are clear, or a scaled entry that is written again before it is read. By a
reading of the RTL, not by a proof, neither reaches a port, and they stay
survivors (engine_mutants_2.rst). equiv-1 and bench-ports ran on the tree
of f327a74 with the changes of 0abdbf4 and c7e7d84 not yet committed, and
bench-ports also covers the reset, turnaround and first-flit checks, their
planted failures and the scan shift run. After the clock gate change
(119ef09) the writeback survivor is no longer drawn, and lu_feed_a.sv line
245 is the one survivor judged by reading (runs engine-mut-5, equiv-2).
equiv-2 ran with the miter change not yet committed. Run equiv-3 answers
that survivor with three formal checks, and only the step from them to
the ports of lu_engine rests on a reading of its wiring
(engine_mutants_2.rst, section 6).
