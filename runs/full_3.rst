=============================================
Both levels from a clean checkout, run full-3
=============================================

``make signoff THREADS=8`` ran in a fresh clone of commit d3e47d7. During
the tile's flow, before the top's first stage ran, the clone was brought
to commit 147d695 (the top's ECO stage, its fixes and the pending list), so
every top stage and both sign-off runs used the files of 147d695. The tile
builds at four threads and repeats tile-full-3 exactly (the same slack,
area and views).

1. Stage times
==============

The steps of ``scripts/signoff.sh`` took the times below on 15 cores.

.. table:: Steps of the full run

   ==================  =======  ================================================================
   Step                Seconds  Verdict
   ==================  =======  ================================================================
   tile flow           2,101    pass
   top flow            4,300    pass (synthesis to GDS and views, ECO included)
   tile sign-off       237      FAIL, faults only (see below); 29 of 29 in the repeat
   top sign-off        1,291    FAIL: electrical, levels; open: slack, rebuilt, record
   flat timing         343      FAIL, setup -123.7 ps, hold -19.4 ps
   skew                0        pass, 25.7 ps across tiles at SS
   SLVT share          4        pass, engine 8.2%
   tile outline        1        pass, 58.32%
   channels            2        pass, 9.852 to 10.044 um
   M6 reservation      25       pass, 290 of 869 tracks
   slice placement     1        pass, 0.000 um
   IR sum              0        pass, 2.014% and 1.959%
   ==================  =======  ================================================================

The top's flow stages took 32 s (synthesis), 186 s (grid), 235 s (global
placement), 141 s (clock tree), 376 s (repair), 87 s (global route),
1,429 s (detailed route), 1,383 s (ECO with its second route) and 180 s
(final database and extraction).

The tile's first sign-off failed only its faults check, because the
planted SLVT share and M6 reservation faults run their clean checks on
both levels, and the top was not built yet. Repeated in the same clone
once the top was built (run tile-full-5), the tile gave::

    SIGNOFF PASS lu_tile: 29 passed; not applicable: lock, frozen, macros, antenna, levels

``make signoff`` now judges the tile after the top's flow (commit
6f42bee).

2. The top, by class
====================

The top's verdict was::

    SIGNOFF FAIL lu_engine (not signed off): 26 passed; failed: electrical, levels;
    open: slack, rebuilt, record; not applicable: lock, frozen, antenna

``levels`` failed on the tile's first run and passes on the repeat (run
engine-levels-1). ``rebuilt`` and ``record`` were open because the
committed views and the recorded figures came from engine-full-1; both
are renewed from this run.

.. table:: Top, before and after, sign-off

   ==========================  =========================  =========================
   Figure                      engine-full-1              full-3
   ==========================  =========================  =========================
   setup WNS func SS           -332.7 ps (TNS -29.2 ns)   -123.7 ps (TNS -1.49 ns)
   setup WNS func TT           -30.9 ps                   +104.4 ps
   setup WNS func FF           +132.9 ps                  +164.4 ps
   setup WNS shift SS, TT, FF  +467.9, +658.3, +764.1 ps  +383.1, +579.3, +688.1 ps
   hold WNS SS (both modes)    -13.1 ps                   +9.2 ps
   hold WNS TT (both modes)    -24.9 ps                   -9.3 ps (2 endpoints)
   hold WNS FF (both modes)    -41.3 ps (305 endpoints)   -19.4 ps (55 endpoints)
   port register skew          175 ps                     27.8 ps (limit 62.5)
   clock slew at TT            205 ps                     56.0 ps (limit 60)
   skew across tiles, SS       123.3 ps                   25.7 ps (limit 100)
   IR drop VDD, VSS            3.19%, 3.58%               1.63%, 1.61% (limit 2.5%)
   IR sum with the tile        3.57%, 3.93%               2.01%, 1.96% (limit 3%)
   hold cells                  8,296                      7,024
   cells placed                48,395                     48,786
   cells at synthesis          36,639                     36,851
   slew over 320 ps at SS      419 pins                   523 pins, worst 866.6 ps
   ==========================  =========================  =========================

Timing and clocks. The clock structure of runs/engine_clock.rst put the
tile pins within 1.0 ps and the top's regions within 82 ps of each other
at SS after the tree, and every register on a port path within 27.8 ps of
the mean, so ``clocks`` passes. The worst setup path is now a bank's read
data into the A feeder's conversion (60 endpoints)::

    setup/func/SS: -0.12374 ns, u_bank_3.data_bus_q[0]/QN to u_feed_a.converted_q[62]/D;
    60 of 20547 endpoints miss, by 1.485 ns in all

The data bus registers sit under their banks in the north band and the
conversion at the west end, and the whole top's clock insertion (about
890 ps at SS) is uncommon between the two branches, so 5% OCV costs about
60 ps on such a path. The hold misses are 55 scan shift paths at FF
(QN to SI between registers of different branches). The ECO mended every
hold miss that it saw before its second route (no endpoint was left for
want of setup), so these came with that route and the slew buffers.

Electrical. The ECO repaired 443 slew violations on the extracted wires
and then routed the whole top again from fresh guides, which laid new long
wires, so 523 pins at SS end over the 320 ps limit (worst ``_36056_/A``,
866.6 ps) and 87 drivers over their capacitance. Slew repair must follow
the last route.

Hold cells. The repair and the ECO left 7,024 hold cells: 3,747 on scan
shift paths, 2,194 at registers behind input ports, 114 on SRAM inputs,
66 on tile outputs into the top and 903 on other top paths
(reports/6_final_hold_cells.txt). The plan's ceiling for SRAM input hold
cells is 4,300.

3. What was not checked
=======================

The DRC deck ran on 279 of the 1,394 windows of the top, as sign-off draws
them. The SRAM figures rest on the typical-only SRAM view.
