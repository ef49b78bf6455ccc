============================
Runs arrival-1 to arrival-12
============================

The top's register clock was built again on the placed top of run full-9
(``3_place.odb``, unchanged since), to bring the register mean from
869 ps at SS down to the tile pin arrival plus the tile's insertion with
little delay on the tile side. Each trial ran ``flow/lu_engine/clock.tcl``
alone at 4 threads, in 1 to 3.5 minutes, and the trials that were carried
on ran the tree-ordered scan chains and the repair stage after it. Trials
1 to 8 ran on uncommitted trees from b77c5d5. Trial 9 is the clock stage
of 438ffca and trial 11 that of 6cfd160. Arrivals are at SS with
placement parasitics, as the clock stage reports them.

1. Cause
========

In full-9 the tree builder balanced every gate and region subtree under
one tap at the trunk's end and filled the difference with 135 delay
buffers, so the registers sat about 640 ps after the trunk's end. The tile
side then needed 341 ps of delay to meet them (run baseline-1). In the new
structure the builder only builds the subtrees below each branch root, and
each root is fed from the latest trunk or H-tree point that reaches it in
time.

2. North band and the register target
=====================================

The north band lies farthest from an early point of the tree, so its
branches were measured first (arrival-2). Their insertion from the
root input to the registers' mean, and the feeds planned for them at a
target of 540 ps (the H-tree's own 376.9 ps plus 163.2 ps), are given
below.

.. table:: North band branches, arrival-2

   ====================================  =========  =========  ================  ===========
   Branch                                Registers  Insertion  Feed from         Reaches by
   ====================================  =========  =========  ================  ===========
   ``clkbuf_free_north``                 787        189.6 ps   ``htree_29``,     348.4 ps,
                                                               237.8 ps          needs 350.5
   ``u_gate_datapath`` (north and west)  1,090      305.6 ps   ``trunk_3``,      192.5 ps,
                                                               128.6 ps          needs 234.5
   write-back gates (16 ``g_scaled``)    32 each    170 to     ``htree_14`` or   in time
                                                    188 ps     ``htree_29``
   ====================================  =========  =========  ================  ===========

The north band alone would allow a target of 540 ps with no tile-side
delay. The SRAM branch binds instead. Fed from the trunk's corner in the
west strip (89 ps), its pins arrive at 469.8 ps at the earliest with the
two-level SRAM tree, so the lead of 145 ps puts the target at 615 ps or
later. Three delay buffers of about 26 ps on the tile side, and the taps'
load on the H-tree, put the tile pins at 471.2 ps and the target at
634.4 ps.

3. Trials
=========

The trials and what each changed are listed below. Spread is the range of
register arrivals in a region.

.. table:: Clock trials on full-9's placement

   =====  ==========================================  ======  ======  ======  ======  ======  ======  ======
   Trial  Change                                      Tile    Reg.    SRAM    North   South   West    Tile
                                                      pins    mean    lead    spread  spread  spread  delays
   =====  ==========================================  ======  ======  ======  ======  ======  ======  ======
   1      feeds from the trunk and H-tree, shared     506.3   675.1   154.7   157.4   81.9    105.2   4
          delay ladders; builder's wire buffers on
          the port net hid 44 roots
   2      wire buffers taken out, 50 roots            507.0   677.7   157.3   148.6   80.5    130.0   4
   3      SRAM tree of two levels, small tap buffers  464.0   644.5   169.2   129.6   100.9   124.5   3
   4      feed model fitted to a first build, plus    515.8   680.0   151.8   200.8   56.1    153.0   5
          its worst error: too cautious
   5      a delay chain of its own for each branch    540.5   709.5   154.3   116.8   77.4    93.7    6
          (shared ladders swung), fitted model
   6      SRAM feed from the trunk's corner, fixed    518.7   686.8   162.7   120.1   77.7    94.3    5
          feed model, late branches fed again
   7      half-buffer dead band on the chains         467.4   629.7   159.7   134.5   63.9    87.4    3
   8      a region buffer also for single-region      469.5   635.4   163.0   134.5   76.5    95.3    3
          gates
   9      gates moved to their registers, chains      471.2   639.1   169.1   113.1   53.6    77.5    3
          balanced at SS and FF, dummy tap loads
   10     region branches under one gate evened       471.2   636.4   166.5   132.9   53.6    98.2    3
          through the builder's buffers
   11     region buffer for every region of a gate,   471.2   640.7   142.4   95.3    54.7    59.6    3
          lead 145 ps, dummies before the last
          balance passes
   =====  ==========================================  ======  ======  ======  ======  ======  ======  ======

The clock stage of trial 8 went on to the repair stage as run
arr-route-1, which was stopped in global routing. Its hold repair left
setup at -131.2 ps (TNS -13.6 ns) on 195 ``u_writeback.spine_south_q`` endpoints. The cause was
a hold cell on their data input, needed for paths from
``u_writeback.capture_q``, which arrived 63 ps before the spine registers
at FF although both branches met the target at SS. The capture gate sat
in the west strip and fed its south band registers through four wire
buffers, and the spine's feed came from the array centre. Moving each
gate to its registers and balancing the chains at SS and FF (trial 9)
left setup at +32.6 ps and TNS 0 after the repair.

4. Hold cells after the repair stage
====================================

The hold cells that the repair stage inserted are counted below by cause
(``flow/lu_engine/hold_report.tcl``), with full-9's for comparison. In
trial 9b and later the repair puts a shared delay cell behind the port
buffer of each input port whose paths miss hold and have setup to spare,
instead of a cell at each register behind it.

.. table:: Hold cells after repair

   =============================  ======  ==============  ========  =========  =========
   Cause                          full-9  arr-route-1     trial 9   trial 9b   trial 11
   =============================  ======  ==============  ========  =========  =========
   input ports                    1,691   1,750           1,829     545        582
   other top paths                1,447   1,246           346       600        597
   scan shift paths               3,840   152             157       148        137
   tile outputs into the top      256     0               0         0          52
   total                          7,234   3,148           2,332     1,293      1,368
   setup WNS after repair         -32.7   -131.2          +32.6     +32.6      +32.6
   =============================  ======  ==============  ========  =========  =========

Two builds of the clock stage from the same placement, at 4 and 8
threads, gave byte-equal databases (trial 9 and the clock stage of run
arr-route-2).

5. Tree of trial 11
===================

The tree of trial 11, which run arr-route-2 built again byte for byte,
is drawn in doc/images/lu_engine_clock_arrival.png: trunk in black,
H-tree in red, feeds, taps and root chains in purple, SRAM branch in blue
and the subtrees below the roots in green. Its clock report at SS
(``reports/4_clock_SS.txt``, placement parasitics, registers of ``clk``
with SDFH cells only) reads:

.. code-block:: text

   group        pins     mean      min      max   spread
   tile_pins      16    471.2    467.7    474.8      7.1
   sram_pins       8    498.3    495.3    501.3      5.9
   north        3876    636.7    600.5    695.8     95.3
   west         1655    636.7    604.7    651.0     46.4
   south        2312    650.2    630.3    685.0     54.7
   channels       27    645.8    643.5    649.5      6.0
   ring_clk      137     90.3     89.1     91.4      2.3
   tile_insertion_ps    163.2
   register_target_ps   634.4
   register_mean_ps     640.7
   sram_lead_ps         142.4

At TT the register mean is 495.4 ps against a target of 489.9 ps and the
SRAM lead 87.3 ps. The north band keeps the 95 ps of spread that full-9
had, against the 60 ps of the plan, mostly within ``u_gate_datapath``'s
827 north registers (600.5 to 695.8 ps).

6. Routed trial arr-route-4
===========================

Run arr-route-4 took arr-route-2's ECO database (``5_4_eco.odb`` and its
SPEF, flow of 6cfd160, which the later flow leaves unchanged up to the
ECO) through the hold, sink, clean and final stages of commit 2594e05,
at 8 threads, in a scratch copy of the project with full-9's tile. The
GDS was streamed with the flow's command, and ``signoff run
signoff/lu_engine.toml --only layout,timing`` ran on the result, then
``make own-flat-timing own-skew`` with full-9's tile sign-off run and the
clock anatomy of ``6_final.odb`` on its SPEF.

.. table:: Stages after the ECO, run arr-route-4

   ======  ==================================================================================
   Stage   Result (each stage's own log)
   ======  ==================================================================================
   hold    first session stopped with DRT-1231 on ``u_recip.scaled_data_q[6]/SE`` and listed
           ``net14008`` (533 s); second session 49 delay cells, 1,382 nets routed again,
           0 router markers (957 s); setup SS +33.6 ps, hold SS +7.8, TT +15.4, FF +5.5 ps
   sinks   89 registers moved to a nearer leaf of their subtree, 2 buffers beside far
           registers, 77 nets routed again, 0 markers; hold SS -14.2, TT -20.4, FF -24.0 ps
           before the clean stage; clock slew 38.9 ps at SS, no pin over 75 ps (876 s)
   clean   78 delay cells, 136 nets routed again, 0 markers; setup SS +33.6 ps, TT +213.9,
           FF +306.7; hold SS +7.8, TT +15.6, FF +7.1 ps (932 s)
   final   182 s
   ======  ==================================================================================

Sign-off's layout and timing groups gave SIGNOFF PARTIAL with 14 checks
passed (antenna not applicable; DRC, LVS and the function, logic and
project groups not run):

.. table:: Sign-off figures, arr-route-4 against full-9

   ============================  ===============  ===============
   Figure                        full-9           arr-route-4
   ============================  ===============  ===============
   placed cells                  54,447           47,713
   cell area (um2)               7,725.0          7,127.2
   utilization                   60.55%           60.10%
   wire length (um)              946,449          947,458
   vias                          588,825          563,963
   setup func SS / TT / FF (ps)  +20.2 / +184.8   +33.6 / +215.4
                                 / +258.2         / +309.2
   hold func SS / TT / FF (ps)   +11.3 / +9.8     +7.8 / +15.6
                                 / +7.0           / +7.1
   setup shift SS (ps)           +386.5           +594.1
   clock latency (ps, SS)        774.9            576.2
   port skew (ps, SS)            49.9             35.9
   clock slew (ps, TT)           36.1             34.1
   clock power (mW)              5.36             5.13
   top IR drop                   1.628%           1.613%
   ============================  ===============  ===============

The power check counted 79.77 mW, but it had no tile sign-off run to
read, so the tiles counted with their Liberty figures alone. Full-9's
174.56 mW counted each tile with the 5.898 mW of its own run (94.37 mW
for 16 tiles, inside the 160.92 mW of macro power). The total to compare
is therefore left to the release run.

The hold report (``reports/6_final_hold_cells.txt``) counts 3,051 hold
cells: 576 at SRAM inputs, 786 at input ports, 1,376 on other top paths,
261 on scan shift paths and 52 behind tile outputs (full-9: 9,752). The
clock anatomy of ``6_final.odb`` at SS on its SPEF gives a register mean
of 619.3 ps (full-9 routed: 827.0 ps), tile pins at 436.0 ps, 80.5 ps of
tile-side delay in 3 stages (337.8 ps in 13), the H-tree's own arrival
355.5 ps, SRAM pins at 495.0 ps and an SRAM lead of 124.3 ps (116.6 ps).
Of the 8,004 scan links, 7,206 lie within one leaf buffer and 48 join
different gates, and 279 hold cells sit on scan links (full-9: 5,336).

Flat timing (own check) passed: func SS setup +16.0 ps, hold +7.8 ps;
func FF setup +313.4 ps, hold +7.1 ps; shift SS +609.0 and +33.7 ps;
shift FF +832.1 and +9.1 ps; TNS 0 everywhere. Skew passed: 17.4 ps
inside a tile and 32.0 ps across tiles at SS, 11.0 and 21.6 ps at FF.

7. Not checked here
===================

Trials 1 to 12 used placement parasitics only. Arr-route-4 left DRC, LVS,
the function, logic and project groups of sign-off, power with the tiles'
own runs, the model check and the scan shift simulation to the release
run.
