=============================================
Run spare-1: the top with spare cell groups
=============================================

1. Run
======

Run spare-1 took the top from full-10's placed database (``3_place.odb``,
byte-equal to full-10's) through the new spare stage (``3_4_spares.odb``,
flow/lu_engine/spares.tcl) and every later stage to GDS, with the flow of
commit 11c61a3 at 8 threads. Nothing else changed from release 1.2: the
clock structure, the ECO and the route stages are full-10's. The tile is
full-10's. The run shared the machine with run spare-2 and the change
flow's trials, so its times are long.

2. Spares
=========

The stage placed 34 groups of 23 cells (26 in the west strip), 812 cells
and 108.15 um2, which is 1.52% of full-10's 7,127.2 um2 of standard cells.
Five groups were chosen to cover the control registers, the rest follow
the bands and the west strip at a 32 um pitch, and four sit at the middle
channel crossings. The legaliser moved 153 cells of the design, by at most
2.5 um. The distance from each control register to the nearest spare flop
is given below (``reports/spares_distance.txt``).

.. table:: Control registers and their nearest spare flop

   ====================  =========  =======  ======  ========  ========  ========
   Unit                  Registers  Mean     Max     10 um     20 um     30 um
   ====================  =========  =======  ======  ========  ========  ========
   ``u_ring``            96         8.1 um   15.0    60        36        0
   ``u_ring_cdc``        81         18.3 um  22.8    0         69        12
   ``u_sequencer``       378        13.2 um  22.3    93        259       26
   ``u_sync_*``          4          18.0 um  18.9    0         4         0
   ====================  =========  =======  ======  ========  ========  ========

The last three columns count registers within 10, 10 to 20 and 20 to
30 um. None lies farther.

The 136 spare scan flops joined chains 8 and 9 in the tree's order, which
now hold 4,003 flops each (3,935 in full-10), and chain 10 keeps 137. The
ten ``DFFASRHQNx1`` spares of groups ``w01`` and ``w03`` to ``w06`` hang on
``ring_clk``, those of the other west groups on ``clk``.

3. Clock
========

The clock report after the tree (SS, placement parasitics) is compared
with full-10's below.

.. table:: Clock after the tree, SS

   ==================  =========  =========
   Figure              full-10    spare-1
   ==================  =========  =========
   north spread        95.3 ps    87.3 ps
   west spread         46.4 ps    80.0 ps
   south spread        54.7 ps    63.9 ps
   channel spread      6.0 ps     27.9 ps
   register mean       640.7 ps   640.9 ps
   SRAM lead           142.4 ps   142.6 ps
   ``ring_clk`` mean   90.3 ps    116.0 ps
   ==================  =========  =========

The west strip's spread came from the spares alone. The spare flops of
groups ``w03`` to ``w06``, south of the ring node, hung on a long branch of
the free west subtree, whose other registers lie 100 um north, and were
clocked at 679 to 689 ps against the strip's mean of 636 ps. Run spare-2
splits the west strip and the south band into sections like the north
band, each with a subtree of its own.

4. Results
==========

The top routed with 0 router markers in every stage. The clean stage's
first session stopped on DRT-1231 at ``u_feed_b.preload_q[56]/SE`` and
its second session passed. Hold cells by cause are given below
(``reports/6_final_hold_cells.txt``).

.. table:: Hold cells by cause

   =========================  =======  =======
   Cause                      full-10  spare-1
   =========================  =======  =======
   SRAM inputs                576      1,118
   input ports                786      673
   other top paths            1,376    1,394
   scan shift paths           261      314
   tile outputs into the top  52       50
   total                      3,051    3,549
   =========================  =======  =======

The ECO placed 694 cells at SRAM inputs with its 29 ps margin (408 in
full-10) on the unchanged SRAM branch. This run shows again that the
count follows the routed SRAM clock rather than the spares, and run
spare-2 takes the branch up at its cause.

``signoff run signoff/lu_engine.toml --only logic,layout,timing --out
build/signoff/spare1_trial`` on the final database passed every check it
ran (19 passed, frozen and antenna not applicable): equiv, rtl,
structure and crossings with the spares in, placement, grid, routing and
IR drop, and every timing check. Its figures are given below.

.. table:: Sign-off groups on the final database

   ========================  ==================  ==================
   Figure                    full-10             spare-1
   ========================  ==================  ==================
   setup, func SS, TT, FF    +33.6, +215.4,      +27.9, +183.2,
                             +309.2 ps           +266.7 ps
   hold, func SS, TT, FF     +7.8, +15.6, +7.1   +8.2, +13.2, +6.8
                             ps                  ps
   port skew                 35.9 ps             42.7 ps
   clock slew                34.1 ps             35.9 ps
   IR drop, top              1.647%              1.614%
   placed cells              47,713              49,123
   cell area                 7,127.2 um2         7,278.8 um2
   ========================  ==================  ==================

The power figure of a run with ``--only`` is not comparable with the full
run's (the tiles' share is not taken from their own run), so power was not
judged on this run. DRC, LVS, the bench groups and the project's own
checks were not run.

Stage times: spares 7 s, clock 164 s, repair 92 s, global route 435 s,
detailed route 1,696 s, ECO 4,053 s, hold 1,003 s, sinks 887 s, clean
999 s in two sessions, final 193 s.
