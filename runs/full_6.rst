=============================================
Both levels from a clean checkout, run full-6
=============================================

Run full-6 started in a fresh clone of commit 8bbd746 with an empty build
folder. The tile's flow ran there as ``make tile-route tile-gds tile-views
THREADS=4``. The clone was then brought to commit e2f6caa, which changed
the top's functional constraints, the top bench and the hold stage, and
``make signoff THREADS=8`` ran in it. The tile's stages were up to date by
content and were not run again. The tile repeated run full-5 exactly: its
LEF and its three Liberty views equal the committed ones byte for byte.

1. Steps
========

.. table:: Steps of run full-6

   ===============================  =======  ==================================================================
   Step                             Seconds  Verdict
   ===============================  =======  ==================================================================
   tile flow (first target)         2,700    pass
   top flow, synthesis to views     13,943   pass (ECO 4,968 s, hold stage 5,165 s, detailed route 1,430 s)
   tile sign-off                    323      SIGNOFF PASS, 29 checks
   top sign-off                     1,764    SIGNOFF FAIL, 25 passed: failed crossings, slack, clocks,
                                             electrical, rebuilt; open record
   flat timing                      381      FAIL: setup -2.3 ps (func SS, ``u_stream.st_data_q[17]/D``),
                                             hold -2.2 ps (func FF, ``u_stream.write_pointer_q[0]/D``)
   skew, SLVT share, outline,       41       pass (skew inside a tile 17.4 ps, across tiles 21.2 ps at SS;
   channels, M6, slices, IR sum              SLVT 9.5%, 2.7%, 8.1%; IR 2.015% and 1.961%)
   model check                      674      FAIL, 9,072 of 11,040 arcs outside 5 ps or 2%, worst +257.9 ps
                                             (``ld_ready`` output hold, SS)
   turnaround, reset run,           263      pass (20 cycles; 691 and 86 cycles checked; 11 chains shift)
   scan shift
   whole ``make signoff``           17,394   3 of 16 steps not passed
   ===============================  =======  ==================================================================

The hold stage took 86 minutes because its router stopped twice with
DRT-1231 on pins beside new delay cells (``u_feed_b.head_data_q[1][52]/SI``
and a pin of ``net4304``), and each retry routes every cut net again.

2. The top through the hold stage
=================================

.. table:: Top timing by stage, run full-6 (OpenROAD, flow SDC, own extraction)

   ======================  ===========  ===========  ===========  ===============================
   Stage                   Setup SS     Hold SS      Hold FF      Note
   ======================  ===========  ===========  ===========  ===============================
   repair, global routes   +11.95 ps    +2.68 ps     not read
   detailed route          -26.79 ps    -12.90 ps    not read
   ECO, routed             +1.9 ps      -17.3 ps     -21.3 ps     870 delay cells, 160 at SRAMs
   hold stage              -1.8 ps      +7.2 ps      +4.8 ps      192 delay cells
   ======================  ===========  ===========  ===========  ===============================

The setup miss of full-5 on ``scan_in`` into the tiles' scan inputs is gone
by the constraint change of e2f6caa (doc/flow.rst, section 7). The hold
stage kept every clock net's wires, and its own report after extraction
gave a worst register clock slew of 85.0 ps at SS on one pin,
``u_stream.skid_data_q[168]/CLK``; at TT the same pin reads 81.0 ps, since
the slew there is a wire's. That register sits 140.6 um from the rest of
its leaf (clkbuf_leaf_2_u_stream.skid_clk at x = 106.7 um, the register at
x = 247.2 um), so the tree builder's clustering had left it on a far leaf.

The hold stage's route left 160 router markers (57 shorts, 58 end-of-line
keep-outs, 22 metal spacing, 9 cut spacing, 9 end-of-line spacing, 5
rechecks), all but 17 of them between x = 140 and 240 um and y = 260 and
310 um. Its two rounds of routing the 94 marked nets again ended on the
same 160 markers each time.

.. table:: Hold cells in the final top of full-6, by cause (reports/6_final_hold_cells.txt)

   ============================  =====
   Cause                         Cells
   ============================  =====
   SRAM inputs                   204
   input ports                   2,416
   other top paths               1,849
   scan shift paths              4,505
   tile outputs into the top     167
   total                         9,141
   ============================  =====

3. Clean stage
==============

Commit 816d4d6 adds a stage after the hold stage, flow/lu_engine/clean.tcl.
It takes the wires off the marked nets and off every signal net of the
cells within a window of each marker (2, 5 and 10 um in up to three
rounds) and routes them again, and it moves each register that lies more
than 40 um from its leaf buffer to the nearest leaf of the same subtree.
On full-6's hold database it moved 53 registers, most of them in the
stream unit (``u_stream.skid_data_q[168]`` from 140.6 um to 3.1 um).

Its first two versions also ripped up every signal net within 2 to 10 um
of each of the hold stage's 160 router markers (5,579 nets in round 0,
over 20 minutes a round). Since sign-off's own routing check found 0
violations on the hold database, commit 074b7f2 dropped that and routes
only the nets that the edits change. Run clean-1 (copy of full-6's build
in a second clone, ``make engine-route engine-gds engine-views
THREADS=12`` at 074b7f2, 1,317 s) made 20 SLVT swaps, 19 delay cells at
port-fed register inputs, one 34-load split of ``net9350`` and the 53
moves, routed 104 nets and left 0 router markers. The top's views of that
database are committed. Its sign-off (``signoff run`` on that database, 1,358 s, with these views
in place and full-6's tile run) gave SIGNOFF FAIL, 29 passed, failed slack
only, record open:

.. table:: Top sign-off, full-6 and clean-1

   ==========================  =======================  ============================================
   Figure                      full-6                   clean-1
   ==========================  =======================  ============================================
   setup WNS func SS, TT, FF   -2.5, +123.6, +185.3 ps  +7.6, +127.9, +186.8 ps
   setup WNS shift SS          +331.4 ps                +331.8 ps
   hold WNS SS, TT, FF         +7.2, +12.0, +4.8 ps     -5.6, -7.6, -9.2 ps (1, 2 and 14 endpoints,
                                                        TNS at FF -57.4 ps), both modes
   clock slew at TT            81.0 ps                  36.3 ps
   slew over the limit         29 pins at FF            none
   crossings, rebuilt          fail                     pass
   cells placed                53,685                   53,705
   ==========================  =======================  ============================================

The new hold misses start at registers that the stage moved to a nearer
leaf (worst ``u_stream.main_data_q[101]/QN`` to
``u_stream.g_queue[2].entry_q[105]/SI``): their clock now arrives earlier,
and the stage moved them after its hold cells were chosen, without timing
the moves. The stage needs the moves first and its hold pass after them,
on a timing update; that was not done in this session.

The SS summary in reports of the final stage (6_final.log, worst setup
+141.3 ps and hold -115.6 ps) is the same in full-6 and clean-1 and does
not match sign-off's figures on the same database; that report was not
looked into.

4. Top sign-off of the hold database
====================================

``signoff run`` on the top as make built it (commit e2f6caa) failed these
items. The views and the record fail by design of the procedure, since the
committed views and figures are those of an earlier run.

.. table:: Failed items of the top, run full-6

   ===========  ==================================================================================
   Check        Item
   ===========  ==================================================================================
   crossings    8 paths from ``scan_in`` into ``u_tile_*_*.scan_in`` taken as asynchronous, since
                the new setup exception counts as a false path; entry added in 6bd245f (run
                crossings-1 passes on the same netlist)
   slack        setup -2.5 ps at SS, ``st_ready`` to ``u_stream.st_data_q[17]/D`` (2 endpoints)
   clocks       clock slew 81.0 ps at TT on ``u_stream.skid_data_q[168]/CLK`` (1 of 8,015 pins)
   electrical   slew over 320 ps on 15 load pins at SS and 29 at FF (349 ps worst), all on one
                102-pin net of the pivot search driven by ``place9350``, which the hold stage
                routed again
   rebuilt      the top's LEF and Liberty views differ from the committed ones (full-4)
   record       power_mw 174.61 against 80.196, exceptions 17 against 16, excepted endpoints
                162 against 152
   ===========  ==================================================================================

The power figure settles the earlier record row: 174.61 mW holds 160.92
mW of macros (SRAMs and tiles), and 80.196 mW + 16 x 5.898 mW (the tile's
own power in runs/signoff.csv) = 174.57 mW. The --record run of top-final-1 therefore
wrote the figure without the sixteen tiles' power, which the top takes
from the tile's own sign-off run; the tile's run was not in place when
that figure was written. It is not a fault of the command.

Top figures of that run: setup WNS func SS -2.5 ps, TT +123.6 ps, FF
+185.3 ps; shift +331.4, +541.7 and +660.2 ps; hold WNS +7.2 ps at SS,
+12.0 ps at TT and +4.8 ps at FF in both modes; port skew 39.4 ps; IR
drop 1.627%; 53,685 cells placed.
