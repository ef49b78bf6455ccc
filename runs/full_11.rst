===============================================
Release 1.3 from a clean checkout, run full-11
===============================================

Run full-11 built both levels in a fresh clone of commit fe39b84 with an
empty build folder. That commit holds the spare stage with four inverters
a group (specification section 10.3), the SRAM branch of cells, the band
and west strip sections, the ECO's 12 ps SRAM margin, the A feeder's
conversion gate at three buffers and the route library's releases of
nets on a stopped session, all of them tried in runs spare-1 and spare-2
on full-10's placement. The RTL and the tile are not changed.

The tile's flow ran as ``make tile-route tile-gds tile-views THREADS=4``
beside the top's synthesis, and the top then ran to its views with
``make engine-ideal engine-cts engine-route engine-gds engine-views
THREADS=8``. The top's detailed route was ended by the kernel (status
-9, out of memory) at 04:03, 38 minutes in, while three trial routes of
runs/target_trials.rst ran beside it at low thread counts. The same
command was started again in the same clone at 04:44; every stage before
the detailed route was up to date by its stamps and was not run again.
The trials were then given a higher OOM score than the release run, and
one trial route was stopped.

The clone was then pulled to b15e9e4 (trial reports and the base record's
tile thread count, no flow input) and two commits were made in it before
its sign-off steps, as in full-10:

- 32558cc, runs/signoff.csv renewed by ``signoff run
  signoff/lu_engine.toml --only placement,slack --record`` on this run's
  databases (cell area and setup slack had moved beyond the record's 2%);
- ad4b1b9, the top's views that this run's own flow step wrote
  (``make views-commit RUN=full-11``).

No flow input changed, so ``make signoff THREADS=8`` at ad4b1b9 found
every stage up to date and ran only the sign-off steps. The release runs
(run release-5) used the same clone.

1. Steps
========

.. table:: Steps of run full-11

   ==========================  =======  ==================================================================
   Step                        Seconds  Result
   ==========================  =======  ==================================================================
   tile flow, top synthesis    1,966    pass; tile database byte for byte equal to full-10's, views equal
                                        to the committed ones; tile GDS equal to full-10's but for the
                                        dates of its library and cell records
   top flow, first start       2,301    ended by the kernel in the detailed route (status -9)
   top flow, second start      9,733    pass (detailed route 1,438 s, ECO 4,458 s, hold stage 1,246 s in
                                        one session, sinks 1,001 s, clean 1,020 s, final 206 s, GDS and
                                        views 333 s), beside trial runs
   record of moved figures     119      ``--only placement,slack --record``: 6 figures written
   tile sign-off               334      SIGNOFF PASS, 29 checks
   top sign-off                2,009    SIGNOFF PASS, 31 checks (rebuilt and record included), beside
                                        the hand-off and the release runs
   flat timing                 418      PASS: setup +16.0 ps (func SS), hold +7.0 ps (func FF), TNS 0
   skew, SLVT, outline,        41       pass (skew inside a tile 17.4 ps, across tiles 35.2 ps at SS;
   channels, M6, slices, IR             SLVT 9.5%, 2.8%, 8.2%; IR sum 2.100% and 1.961%)
   model check                 499      PASS, 0 of 11,040 arcs outside 5 ps or 2%, worst -2.6 ps (tile,
                                        flat insertion of ``u_tile_0_1`` at SS); top worst -0.6 ps
   turnaround, reset run,      201      pass (20 cycles; 11 top chains of 1,936 x 8, 4,003, 4,003 and
   scan shift                           137 flops, and 2 tile chains shift)
   whole ``make signoff``      3,517    16 of 16 steps pass; run 20,175 s from the clone, with the ended
                                        first start (2,301 s) and 2,488 s before the second start in it
   ==========================  =======  ==================================================================

The tile's GDS differs from full-10's only in the dates of its BGNLIB and
BGNSTR records (compared record by record with a scratch script): the
tile's GDS is still written with the date of its run, and only the top's
GDS writer (flow/lu_engine/gds.py) leaves the dates out.

2. Before and after
===================

Full-10 is release 1.2 (tag v1.2); full-11 is release 1.3. Both were
built from a clean checkout and signed off in their own ``make
signoff``. Figures are sign-off's unless the row names another source.

.. table:: Clock after the tree at SS (reports/4_clock_SS.txt, placement parasitics, ps)

   ===============================  ==============  ==============
   Figure                           full-10         full-11
   ===============================  ==============  ==============
   north band spread                95.3            40.2
   west strip spread                46.4            57.2
   south band spread                54.7            34.3
   register target / mean           634.4 / 640.7   634.9 / 643.2
   SRAM lead                        142.4           146.8
   tile pin spread                  7.1             6.9
   sign-off mean register arrival   576.2 / 447.4   558.6 / 431.2
   (``clk``, SS / TT / FF)          / 372.9         / 357.8
   ===============================  ==============  ==============

.. table:: Hold cells by cause (reports/6_final_hold_cells.txt)

   ==========================  =======  =======
   Cause                       full-10  full-11
   ==========================  =======  =======
   scan shift paths            261      196
   other top paths             1,376    1,900
   input ports                 786      558
   tile outputs into the top   52       0
   SRAM inputs                 576      64
   total                       3,051    2,718
   ==========================  =======  =======

Full-11's ECO put in 802 delay cells and its global route stage 540.

.. table:: Spares (reports/spares.txt, spares_distance.txt, 5_1_spare_room.txt)

   ===============================  ==================================================
   Figure                           full-11
   ===============================  ==================================================
   groups                           34: w01 to w10, n01 to n10, s01 to s10, c01 to c04
   cells, area                      880, 111.13 um2 (1.52% of the top's cell area)
   by kind, each group              SDFHx1 4, NAND2 2, NOR2 3, INVx1 4, XOR2 2, AOI21 1,
                                    OAI21 1, AO22 2, BUFx2 1, BUFx4 1, HB1 2, HB4 1,
                                    TIELO 1; west groups also DFFASRHQNx1 2 and TIEHI 1
   nearest spare flop, mean / max   ``u_sequencer`` 378 registers 13.2 / 22.3 um;
                                    ``u_ring`` 96, 8.1 / 15.0; ``u_ring_cdc`` 81,
                                    18.3 / 22.8; reset synchronizers 4, at most 18.9
   global route use in the groups   M2 mean 0.4% (``n01``) to 67.7% (``n05``)
   scan chains                      8 and 9 of 4,003 flops, 10 of 137
   ===============================  ==================================================

.. table:: Cells, area and power

   ===============================  ==============  ==============
   Figure                           full-10         full-11
   ===============================  ==============  ==============
   placed cells at the top          47,713          48,882
   cell area at the top (um2)       7,127.2         7,304.4
   total power (mW, workload, TT)   174.14          174.83
   clock network power (mW)         5.13            5.71
   macro power (mW, SRAMs and       160.93          160.92
   tiles)
   internal / switching /           25.20 / 5.44 /  25.86 / 5.48 /
   leakage (mW)                     1.12            1.12
   wire length (um)                 947,458         941,934
   top IR drop VDD (sign-off)       1.647%          1.712%
   ===============================  ==============  ==============

The issue's count of placed cells, full-10's 47,713 plus the 880 spares
less the 333 hold cells recovered, is 48,260; full-11 places 622 more,
among them the cells of the SRAM branch, the band sections' subtrees and
their dummy loads. The spares' own cells take 0.149 mW of the power; the
clock groups of ``flow/lu_engine/clock_power.tcl`` summed over sign-off's
power table give clock cells 5.098 mW (full-10: 4.804), the tree
builder's dummy loads 0.202 mW (0.050) and the SRAM branch 0.312 mW
(0.228).

.. table:: Worst slack of the top by mode and corner (ps), TNS 0 in both runs

   =============  ==============  ==============  ==============  ==============
   Mode, corner   setup full-10   setup full-11   hold full-10    hold full-11
   =============  ==============  ==============  ==============  ==============
   func SS        +33.6           +28.9           +7.8            +22.2
   func TT        +215.4          +251.7          +15.6           +15.2
   func FF        +309.2          +321.6          +7.1            +7.0
   shift SS       +594.1          +613.0          +7.8            +22.2
   shift TT       +740.6          +759.1          +15.6           +15.2
   shift FF       +823.7          +839.5          +7.1            +7.0
   =============  ==============  ==============  ==============  ==============

.. table:: Flat timing of both levels (own check, ps), TNS 0 in both runs

   =============  ==============  ==============  ==============  ==============
   Mode, corner   setup full-10   setup full-11   hold full-10    hold full-11
   =============  ==============  ==============  ==============  ==============
   func SS        +16.0           +16.0           +7.8            +22.2
   func FF        +313.4          +326.9          +7.1            +7.0
   shift SS       +609.0          +635.0          +33.7           +26.3
   shift FF       +832.1          +852.0          +9.1            +7.8
   =============  ==============  ==============  ==============  ==============

The flat setup figure at SS equals the tile's own setup slack (+16.0 ps)
in both runs.

.. table:: Clocks at sign-off

   ===============================  ==============  ==============
   Figure                           full-10         full-11
   ===============================  ==============  ==============
   port skew at SS (ps)             35.9            41.3
   clock slew at TT (ps)            34.1            27.4
   ``ring_clk`` mean register       76.1            95.1
   arrival at SS (ps)
   skew inside a tile, SS / FF      17.4 / 11.0     17.4 / 11.0
   (ps, own check, slice and port
   registers; every flop: skew-1)
   skew across tiles, SS / FF       32.0 / 21.6     35.2 / 24.4
   (ps, own check)
   ===============================  ==============  ==============


3. Release
==========

``make handoff RUN=release-5`` ran in the clone at ad4b1b9 beside ``make
signoff``: 16 files for the tile and 15 for the top, each with its
manifest, the standalone SDCs and the top's list of spares included.
``make handoff-sdc-check`` passed: on both levels, in both modes at SS,
TT and FF, the standalone SDCs gave the same worst setup and hold slack
as the flow's SDCs (largest difference 0.0000 ps). ``signoff run
--release`` then ran on each level in the same clone.

.. table:: Release runs, run release-5 (commit ad4b1b9)

   =========  ===================================================================  =======
   Level      Verdict                                                              Seconds
   =========  ===================================================================  =======
   lu_tile    SIGNOFF PASS, 29 checks; faults 7 of 7                               324
   lu_engine  SIGNOFF PASS, 31 checks; faults 7 of 7, the flat timing, skew and    2,713
              IR sum faults of the release included
   =========  ===================================================================  =======

The top's release run ran beside ``make signoff`` and the rehearsal's
first steps. Lock is not applicable in the clone, which lies outside the
workspace; ``signoff lock`` passes in the checkout.

The base of record (signoff/base_of_record.txt) was written from this
run's ``build/lu_engine`` with ``eco/base_record.py write --tag v1.3
--commit ad4b1b9 --threads 8 --tile-threads 4``, and ``make eco-base
ECO_BASE=...`` on the same folder gave ``BASE PASS``. The rehearsal of
``eco/collision_flag`` on this base stopped twice: first in
``eco/plan.py`` on the spare list's new column (mended in 96e94cf), then
in its route, which the kernel ended for want of memory beside the
release runs. It is not signed off on this base.
