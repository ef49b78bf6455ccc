===============================================
Release 1.2 from a clean checkout, run full-10
===============================================

Run full-10 built both levels in a fresh clone of commit 2594e05 with an
empty build folder. That commit holds the arrival-fed register clock of
the top, its scan chains stitched after the tree, the shared hold cells
behind input port buffers in the repair stage, and the route stages that
send a net with a pin without access point to a new session of the stage
(doc/flow.rst, section 9.6). The tile is not changed.

The tile's flow ran as ``make tile-route tile-gds tile-views THREADS=4``
beside the top's synthesis, and the top then ran to its views with
``make engine-ideal engine-cts engine-route engine-gds engine-views
THREADS=8``. The clone was then pulled to 92defbb before its sign-off
steps, as in full-9:

- 92defbb, the top's views that this run's own flow step wrote, and
  runs/signoff.csv renewed by ``signoff run signoff/lu_engine.toml --only
  placement,slack --record`` on this run's databases (cell area, setup
  and hold slack had moved beyond the record's 2%);
- the commits between 2594e05 and 92defbb change only documents and
  ``runs/``.

No flow input changed, so ``make signoff THREADS=8`` at 92defbb found
every stage up to date and ran only the sign-off steps. The release runs
(run release-4) used the same clone.

1. Steps
========

.. table:: Steps of run full-10

   ==========================  =======  ==================================================================
   Step                        Seconds  Result
   ==========================  =======  ==================================================================
   tile flow, top synthesis    2,073    pass; tile database byte for byte equal to full-9's, views equal
                                        to the committed ones; top netlist equal to full-9's
   top flow to the ECO         5,793    pass (floorplan to placement 6 min, clock and scan 3 min, repair
                                        1 min, global route 7 min, detailed route 24 min, ECO 56 min)
   top hold stage              1,433    pass in its second session (first session 562 s, stopped on
                                        DRT-1231 and listed ``net14008``)
   top sinks to views          2,357    pass (sinks 14 min, clean 15 min, final 4 min, GDS and views
                                        6 min)
   record of moved figures     95       ``--only placement,slack --record``: 6 figures written
   tile sign-off               194      SIGNOFF PASS, 29 checks
   top sign-off                1,259    SIGNOFF PASS, 31 checks (rebuilt and record included)
   flat timing                 333      PASS: setup +16.0 ps (func SS), hold +7.1 ps (func FF), TNS 0
   skew, SLVT, outline,        36       pass (skew inside a tile 17.4 ps, across tiles 32.0 ps at SS;
   channels, M6, slices, IR             SLVT 9.5%, 2.7%, 8.2%; IR sum 2.035% and 1.961%)
   model check                 526      PASS, 0 of 11,040 arcs outside 5 ps or 2%, worst -2.5 ps (tile,
                                        flat insertion of ``u_tile_0_1`` at SS); top worst -0.6 ps
   turnaround, reset run,      213      pass (20 cycles; 11 top chains of 1,936 x 8, 3,935, 3,935 and
   scan shift                           137 flops, and 2 tile chains shift)
   whole ``make signoff``      2,574    16 of 16 steps pass; run 14,449 s from the clone
   ==========================  =======  ==================================================================

The top's databases are byte for byte equal to those of the trials on
full-9's placement: up to the ECO to arr-route-2's, from the hold stage
to the final database and views to arr-route-4's (``cmp``).

2. Before and after
===================

Full-9 is release 1.1 (tag v1.1); full-10 is release 1.2. Both were
built from a clean checkout and signed off in their own ``make
signoff``. Figures are sign-off's unless the row names another source.

.. table:: Clock arrivals at SS (clock anatomy of 6_final.odb on its SPEF, ps)

   ===============================  ==============  ==============
   Figure                           full-9          full-10
   ===============================  ==============  ==============
   trunk end                        166.9           189.9
   tile-side delay                  337.8 (13       80.5 (3 stages)
                                    stages)
   H-tree's own arrival             324.6           355.5
   tile clock pins                  662.3           436.0
   SRAM clock pins                  710.4           495.0
   register mean                    827.0           619.3
   SRAM lead                        116.6           124.3
   sign-off mean register arrival   774.9           576.2
   (``clk``, all registers)
   ===============================  ==============  ==============

The anatomy's register mean counts the 7,874 registers of ``clk`` at the
top; sign-off's mean counts every register of ``clk`` that the flat
netlist holds at the top's level. Full-9's column is from run baseline-1.
Full-10's column was read from arr-route-4's ``6_final.odb`` and
``6_final.spef``, which equal full-10's (the SPEF differs only in its
date line).
At placement, after the tree (``reports/4_clock_SS.txt``), the register
mean is 640.7 ps against a target of 634.4 ps (specification section
6.1) and the SRAM lead 142.4 ps.

.. table:: Hold cells by cause (reports/6_final_hold_cells.txt)

   ==========================  ======  =======
   Cause                       full-9  full-10
   ==========================  ======  =======
   scan shift paths            5,001   261
   other top paths             2,781   1,376
   input ports                 1,694   786
   tile outputs into the top   256     52
   SRAM inputs                 20      576
   total                       9,752   3,051
   ==========================  ======  =======

.. table:: Cells, area and power

   ===============================  ==============  ==============
   Figure                           full-9          full-10
   ===============================  ==============  ==============
   placed cells at the top          54,447          47,713
   cell area at the top (um2)       7,725.0         7,127.2
   clock cells and area (anatomy,   1,674, 385.8    1,614, 369.8
   um2, gates and dummy loads in)
   total power (mW, workload, TT)   174.56          174.14
   clock network power (mW)         5.36            5.13
   macro power (mW, SRAMs and       160.92          160.93
   tiles)
   internal / switching /           25.53 / 5.53 /  25.20 / 5.44 /
   leakage (mW)                     1.12            1.12
   wire length (um)                 946,449         947,458
   top IR drop VDD / VSS            1.628 / 1.613%  1.647 / 1.613%
   ===============================  ==============  ==============

.. table:: Worst slack of the top by mode and corner (ps), TNS 0 in both runs

   =============  ==============  ==============  ==============  ==============
   Mode, corner   setup full-9    setup full-10   hold full-9     hold full-10
   =============  ==============  ==============  ==============  ==============
   func SS        +20.2           +33.6           +11.3           +7.8
   func TT        +184.8          +215.4          +9.8            +15.6
   func FF        +258.2          +309.2          +7.0            +7.1
   shift SS       +386.5          +594.1          +11.3           +7.8
   shift TT       +581.9          +740.6          +9.8            +15.6
   shift FF       +689.4          +823.7          +7.0            +7.1
   =============  ==============  ==============  ==============  ==============

.. table:: Flat timing of both levels (own check, ps), TNS 0 in both runs

   =============  ==============  ==============  ==============  ==============
   Mode, corner   setup full-9    setup full-10   hold full-9     hold full-10
   =============  ==============  ==============  ==============  ==============
   func SS        +16.0           +16.0           +11.3           +7.8
   func FF        +270.0          +313.4          +7.0            +7.1
   shift SS       +405.0          +609.0          +28.7           +33.7
   shift FF       +702.2          +832.1          +7.2            +9.1
   =============  ==============  ==============  ==============  ==============

The flat setup figure at SS equals the tile's own setup slack (+16.0 ps) in both runs.

.. table:: Clocks at sign-off

   ===============================  ==============  ==============
   Figure                           full-9          full-10
   ===============================  ==============  ==============
   port skew at SS / TT / FF (ps)   49.9 / 40.0 /   35.9 / 32.4 /
                                    33.9            29.9
   clock slew at TT (ps)            36.1            34.1
   skew inside a tile, SS / FF      17.4 / 11.0     17.4 / 11.0
   (ps, own check)
   skew across tiles, SS / FF       24.3 / 15.2     32.0 / 21.6
   (ps, own check)
   IR drop summed with the tile,    2.016 / 1.961%  2.035 / 1.961%
   VDD / VSS (own check)
   ===============================  ==============  ==============

The worst setup path at SS runs from ``u_bank_4.data_bus_q[1]`` to
``u_feed_b.head_data_q[1][47]``, a bank's read data into the B feeder,
timed on the SRAM's typical-only view with a 10% derate, so the figure is
an estimate. At TT and FF it runs from ``st_ready`` to
``u_stream.st_data_q[102]``. The worst hold at SS is from
``u_bank_3.u_sram.u_macro/rd_out[54]`` to ``u_feed_a.converted_q[23]``,
whose clock gate the ECO feeds four buffers later for setup (doc/flow.rst);
at TT and FF it is a scan shift link.

3. Release
==========

``make handoff RUN=release-4`` ran in the clone at 92defbb: 16 files for
the tile and 14 for the top, each with its manifest, the standalone SDCs
included. ``make handoff-sdc-check`` passed: on both levels, in both
modes at SS, TT and FF, the standalone SDCs gave the same worst setup and
hold slack as the flow's SDCs (largest difference 0.0000 ps).
``signoff run --release`` then ran on each level in the same clone.

.. table:: Release runs, run release-4 (commit 92defbb)

   =========  ===================================================================  =======
   Level      Verdict                                                              Seconds
   =========  ===================================================================  =======
   lu_tile    SIGNOFF PASS, 29 checks; faults 7 of 7                               about 330
   lu_engine  SIGNOFF PASS, 31 checks; faults 7 of 7, the flat timing, skew and    1,770
              IR sum faults of the release included
   =========  ===================================================================  =======

The top's release run ran beside the own checks of ``make signoff``.
Lock is not applicable in the clone, which lies outside the workspace
that holds the locked limits; ``signoff lock`` passes in the project
checkout and in CI. Release 1.2 is tagged ``v1.2`` on the commit that
records these runs; the commits after 92defbb change documents,
``signoff/pending`` (the ``top_cells`` row removed, since 3,051 hold cells
meet the plan's 4,300) and the default run name of ``make
integration-tables``, and no flow input, view or sign-off configuration.

4. One SRAM input traced
========================

The finished top holds 576 hold cells at SRAM inputs (full-9: 20). One
openroad session on full-10's ``6_final.odb`` and ``6_final.spef`` with
the corner library of ``flow/lib/corners.tcl`` and the ``func`` SDC,
scan enable free, reported the hold paths at FF to
``u_bank_0.u_sram.u_macro/addr_in[5]`` and ``wd_in[250]``
(``report_checks -path_delay min -format full_clock_expanded``), and the
latest clock arrivals at SS. For ``addr_in[5]``:

- At SS the SRAM's clock pin is reached at 513.1 ps and the launching
  register ``u_bank_0.address_q[5]`` at 633.7 ps (120.6 ps later).
- In the FF hold check, with 5% OCV, the register is clocked at 360.3 ps
  and the SRAM at 374.7 ps, 14.4 ps later. The SRAM's clock path is
  ``clkroot``, ``clkbuf_trunk_1``, ``clkbuf_tap_sram``, four feed
  repeaters (about 35 ps for each of the last two), the SRAM root delay,
  root, node and leaf buffers, and 78.7 ps of wire from ``clkbuf_sram_1``
  to the macro's pin. It shares only ``clkroot`` and ``clkbuf_trunk_1``
  with the register's path, so reconvergence gives back 5.7 ps.
- With 8 ps of uncertainty and the SRAM's 55 ps hold time, the path keeps
  21.7 ps of slack at FF behind one buffer; the ECO's margin at SRAM
  inputs is 29 ps.

The write data input ``wd_in[250]`` keeps 106.1 ps at FF through four
cells. So on this input the SRAM's lead over its register, set for SS,
is lost at FF, because the SRAM branch's delay is mostly wire, which
gains less from SS to FF than the cells of the register branches. The
other SRAM inputs were not traced one by one, and no change was tried.
