=============================================
Both levels from a clean checkout, run full-7
=============================================

Run full-7 started in a fresh clone of commit 0fe5a74 with an empty build
folder. The tile's flow ran as ``make tile-route tile-gds tile-views
THREADS=4`` beside the top's synthesis, and the top then ran to its hold
stage with 8 threads. The clone was brought to commit e94bca3, which adds
the sink and clean stages (2dada85) and the top views of run clean-2, and
``make signoff THREADS=8`` ran in it. The stages up to the hold stage
were up to date by content and were not run again.

1. Steps
========

.. table:: Steps of run full-7

   ==========================  =======  ==================================================================
   Step                        Seconds  Result
   ==========================  =======  ==================================================================
   tile flow, top synthesis    2,702    pass; tile databases and views byte for byte equal to full-6's
   top flow to the hold stage  7,997    pass (ECO 64 min, hold stage 16 min)
   top flow, sinks to views    2,575    pass
   tile sign-off               374      SIGNOFF PASS, 29 checks
   top sign-off                3,455    SIGNOFF FAIL, 28 passed: failed clocks, rebuilt; open record
   flat timing                 617      PASS: setup +6.1 ps (func SS), hold +7.1 ps (func FF), TNS 0
   skew, SLVT, outline,        72       pass (skew inside a tile 17.4 ps, across tiles 23.1 ps at SS;
   channels, M6, slices, IR             SLVT 9.5%, 2.4%, 8.0%; IR sum 2.017% and 1.963%)
   model check                 813      FAIL, 9,064 of 11,040 arcs outside 5 ps or 2%, worst +229.4 ps
                                        (``ld_ready`` output hold, SS)
   turnaround, reset run,      272      pass (20 cycles; 11 top chains and 2 tile chains shift)
   scan shift
   whole ``make signoff``      8,182    2 of 16 steps not passed (top sign-off, model check); run
                                        18,881 s from the clone
   ==========================  =======  ==================================================================

The machine also ran runs clean-2, final-2, the release runs and CI
during full-7, so its step times are longer than on an idle machine.

2. The top
==========

The top did not repeat full-6. Its floorplan already differed: the
tile-edge registers ``u_feed_b.g_tile[*].enable_q`` and ``shift_q``
changed places, because the floorplan took them in the order of their
object addresses. Commits 9c0b435 and 60ec9e3 remove that and the other
causes found (run det-1 in runs/README.rst), after full-7 had passed its
floorplan.

.. table:: Top stages after the hold stage, run full-7 (each stage's own log)

   ======  =========================================================================================
   Stage   Result
   ======  =========================================================================================
   sinks   75 registers moved, 73 nets routed, 0 router markers; setup SS +6.7 ps, hold SS -0.6,
           TT -7.6, FF -11.6 ps
   clean   0 SLVT swaps, 94 delay cells in three passes, 172 nets routed, 0 router markers; setup
           SS +6.7 ps, hold SS +8.8, TT +11.8, FF +7.1 ps
   final   own SS report: setup +6.66 ps, hold +8.79 ps, TNS 0
   ======  =========================================================================================

Hold cells in the final top: 10,464 (scan shift 4,675, input ports
2,430, other 2,256, SRAM inputs 968, tile outputs 135).

The top's sign-off failed two checks:

- rebuilt: the committed views are clean-2's, and full-7's layout differs.
- clocks: 77.9 ps of clock slew at TT on 2 of 8,015 clock pins, the worst
  ``u_ring_cdc.u_sync_request.stage_q[0]/CLK`` (limit 60 ps). That
  synchronizer flop (DFFHQNx1) and ``u_ring_cdc.u_sync_ring_reset.stage_q[0]``
  hang on ``clknet_1_1_0_clk_regs``, whose driver stands 90 um from the
  first and 44 um from the second. The same pin read 36.3 ps in clean-2.
  The sink stage moves only scan flops that hang on a leaf buffer, and its
  slew report reads only scan flops, so it neither moved nor reported
  these two. Neither was changed in this session.

Every other check passed. Sign-off's slack: setup WNS +6.7 ps at SS,
+163.2 ps at TT, +234.9 ps at FF (shift +326.8 ps at SS); hold WNS +8.8,
+11.8 and +7.1 ps at SS, TT and FF. Port skew 36.7 ps, IR drop 1.629%,
power 174.79 mW, 54,922 cells placed. The record stayed open, not
failed, because the clone's checkout (e94bca3) still held the record's
pending row, which e18702f removed.
