=============================================
Both levels from a clean checkout, run full-8
=============================================

Run full-8 started in a fresh clone of commit d7bd4d0 with an empty build
folder. The tile's flow ran as ``make tile-route tile-gds tile-views
THREADS=4`` beside the top's synthesis, and the top then ran to its hold
stage with 8 threads. The clone was brought to commit 54ccab3, which adds
the sink stage's new rule for far registers (69a09f3) and the top's new
view writer (d6b34a1), and ``make signoff THREADS=8`` ran in it. The stages
up to the hold stage were up to date by content and were not run again.

When the top's flow step had written its views, they were committed as
0c607fd and pulled into the clone before the top's sign-off step began.
No flow input changed between 54ccab3 and 0c607fd. Commit c6b3d9f, which
adds the manifest's description of the min views, was pulled before
``make handoff RUN=release-2``.

1. Steps
========

.. table:: Steps of run full-8

   ==========================  =======  ==================================================================
   Step                        Seconds  Result
   ==========================  =======  ==================================================================
   tile flow, top synthesis    2,710    pass; tile databases and views byte for byte equal to full-7's
   top flow to the hold stage  12,067   pass (detailed route 33 min, ECO 64 min, hold stage 76 min)
   top flow, sinks to views    3,507    pass
   tile sign-off               299      SIGNOFF PASS, 29 checks
   top sign-off                2,699    SIGNOFF PASS, 31 checks (rebuilt and record included)
   flat timing                 475      PASS: setup +10.2 ps (func SS), hold +7.0 ps (func FF), TNS 0
   skew, SLVT, outline,        41       pass (skew inside a tile 17.4 ps, across tiles 24.3 ps at SS;
   channels, M6, slices, IR             SLVT 9.5%, 2.4%, 8.0%; IR sum 2.016% and 1.961%)
   model check                 590      FAIL, 3,468 of 11,040 arcs outside 5 ps or 2%, all of the tile;
                                        the top 0 (worst -0.6 ps)
   turnaround, reset run,      223      pass (20 cycles; 11 top chains and 2 tile chains shift)
   scan shift
   whole ``make signoff``      7,840    1 of 16 steps not passed (model check); run 22,617 s from the
                                        clone
   ==========================  =======  ==================================================================

2. The top
==========

.. table:: Top stages after the ECO, run full-8 (each stage's own log)

   ======  =========================================================================================
   Stage   Result
   ======  =========================================================================================
   hold    159 delay cells in six passes, 4,005 nets routed again; setup SS +10.0 ps, hold SS +6.6,
           TT +11.3, FF +5.7 ps; clock slew 71.8 ps at SS, no pin over 75 ps
   sinks   89 registers moved; 4 ``BUFx4`` beside 6 far registers with no nearer leaf, among them
           ``u_ring_cdc.u_sync_request.stage_q[0]`` and ``u_ring_cdc.u_sync_ring_reset.stage_q[0]``
           on ``clknet_1_1__leaf_clk_regs``; 80 nets routed, 0 router markers; setup SS +10.2 ps,
           hold SS -6.4, TT -9.4, FF -15.4 ps; clock slew 41.4 ps, none of 8,015 pins over 75 ps
   clean   0 SLVT swaps, 68 delay cells in three passes, 118 nets routed, 0 router markers; setup
           SS +10.2 ps, hold SS +7.3, TT +12.9, FF +7.0 ps
   final   own SS report: setup +10.16 ps, hold +7.27 ps
   ======  =========================================================================================

Hold cells in the final top: 9,603 (scan shift 4,922, other 2,821, input
ports 1,694, tile outputs 152, SRAM inputs 14).

The top's sign-off passed every check. Its slack: setup WNS +10.2 ps
at SS (``u_bank_7.data_bus_q[2]`` to ``u_feed_b.head_data_q[1][30]``),
+202.8 ps at TT and +276.9 ps at FF, shift +394.4 ps at SS; hold WNS
+7.3, +12.9 and +7.0 ps at SS, TT and FF in both modes. Clock slew at TT
36.6 ps at ``u_stream.st_data_q[30]/CLK``, none of 8,015 pins over 60 ps.
Port skew 46.6 ps at SS (limit 62.5 ps). IR drop 1.627% on VDD and
1.613% on VSS. Power 174.55 mW. No slew or capacitance pin over its
limit (worst slew 297.8 ps at FF, limit 320 ps). Routing 0 violations,
DRC 0 beyond the stock markers, LVS clean. Mutants 29 of 30 and 19 of
20. The committed views equal the rebuilt ones (rebuilt, 7 of 7), and the
main figures lie within 2% of runs/signoff.csv, which still holds
clean-2's record (record-2); it was not renewed from this run.

The two synchronizer stages that failed clock slew in full-7 hang on
``clknet_1_1__leaf_clk_regs`` in this layout and were each given a
``BUFx4`` by the sink stage.

The model check fails on the tile's views alone. Its worst arcs are the
tile's output hold at ``a_out_data[5]``: +41.7 ps at SS, +27.8 ps at TT
and +20.6 ps at FF. The top's views, written by the new writer (section
10.4 of doc/flow.rst), have no arc outside the limit at any corner, worst
-0.6 ps (``st_data[81]`` clock to output). The tile's writer was left
unchanged, because the tile's views are inputs of every top stage.

Cells placed at the top: 54,316. Hold cells by cause are listed above.

3. Release
==========

``make handoff RUN=release-2`` ran in the clone at c6b3d9f: 11 files for
the tile and 12 for the top (the top's three min views added), each with
its manifest. ``signoff run --release`` then ran on each level in the same
clone, with its own output folder, beside the last own checks of
``make signoff``.

.. table:: Release runs, run release-2 (commit c6b3d9f)

   =========  ===================================================================  =======
   Level      Verdict                                                              Seconds
   =========  ===================================================================  =======
   lu_tile    SIGNOFF PASS, 29 checks; faults 7 of 7                               about 730
   lu_engine  SIGNOFF PASS, 31 checks; faults 7 of 7, the flat timing, skew and    about 3,620
              IR sum faults of the release included
   =========  ===================================================================  =======

Lock was not applicable in the clone, which lies outside the workspace
that holds the locked limits; ``signoff lock`` passes in the project
checkout and in CI. Commit c6b3d9f is tagged ``v1.0``.
