=============================================
Both levels from a clean checkout, run full-4
=============================================

``make signoff THREADS=8`` ran in a fresh clone of commit 47046a7. Before
the top's ECO stage began, the clone was brought to later commits whose
changes touch only ``flow/lu_engine/eco.tcl``, the mutant proofs and the
documents. That first invocation was stopped inside the ECO, because the
same ECO had crashed the router's incremental update in eco-trial-5
(runs/engine_repair.rst). ``make signoff`` was then run again in the same
clone at commit 9b8d1fe. Every stage before the ECO was up to date by
content and was not run again, so the tile and the top's stages up to the
detailed route are those of 47046a7, and the ECO, the final database, the
views and every check are those of 9b8d1fe.

1. Steps
========

The steps of ``scripts/signoff.sh`` in the second invocation took the
times below. The tile's flow took 1,904 s in the first invocation.

.. table:: Steps of the full run

   ==================  =======  ======================================================================
   Step                Seconds  Verdict
   ==================  =======  ======================================================================
   tile flow           3        pass (up to date)
   top flow            2,835    pass (ECO, final database, GDS and views)
   tile sign-off       253      SIGNOFF PASS, 29 checks
   top sign-off        1,356    FAIL: rebuilt; open: slack, electrical, record
   flat timing         371      FAIL, setup -23.7 ps, hold -52.4 ps
   skew                0        pass, 20.6 ps across tiles at SS, 17.4 ps inside
   SLVT share          4        pass, tile 9.5%, top 3.2%, engine 8.3%
   tile outline        2        pass, 58.32%
   channels            2        pass, 9.852 to 10.044 um
   M6 reservation      30       pass, 290 of 869 tracks
   slice placement     1        pass, 0.000 um
   IR sum              1        pass, 2.015% and 1.960%
   model check         634      FAIL, 9,121 of 11,100 arcs
   turnaround          12       pass, 20 cycles
   reset run           1        pass
   scan shift          220      pass, tile 2 chains, top 11 chains
   ==================  =======  ======================================================================

``rebuilt`` failed because the committed top views were those of full-3.
They are recommitted from this run (c2c9d42).

2. The top
==========

.. table:: Top sign-off, full-3 and full-4

   ==========================  =========================  =========================
   Figure                      full-3                     full-4
   ==========================  =========================  =========================
   setup WNS func SS           -123.7 ps (TNS -1.49 ns)   -23.7 ps (TNS -37 ps, 3)
   setup WNS func TT, FF       +104.4, +164.4 ps          +143.6, +197.5 ps
   setup WNS shift SS, TT, FF  +383.1, +579.3, +688.1 ps  +956.9, +1,041.4, +1,085.5 ps
   hold WNS SS (both modes)    +9.2 ps                    -52.4 ps (31 endpoints)
   hold WNS TT (both modes)    -9.3 ps (2 endpoints)      -37.0 ps (28 endpoints)
   hold WNS FF (both modes)    -19.4 ps (55 endpoints)    -35.7 ps (74 endpoints)
   slew over 320 ps at SS      523 pins, worst 866.6 ps   18 pins, worst 371.7 ps
   drivers over capacitance    87                         0
   clock slew at TT            56.0 ps                    56.0 ps (limit 60)
   skew across tiles, SS       25.7 ps                    20.6 ps
   IR drop VDD, VSS            1.63%, 1.61%               1.63%, 1.61%
   hold cells                  7,024                      7,574
   cells placed                48,786                     51,154
   ==========================  =========================  =========================

Setup. SLVT swaps in every setup repair and the repair on the global
routes took the routed top from -125.1 ps to -35.1 ps before its ECO, and
the ECO's useful skew at the conversion gate removed the bank read misses.
Three paths into ``u_feed_b.head_data_q`` remain, by 23.7 ps at most.

Hold. The ECO inserted 787 hold cells with a margin of 12 ps and 152 at
SRAM inputs with 29 ps, and then delayed the conversion gate's clock. The
scan inputs of the conversion registers, whose chain neighbours are
clocked earlier, then missed hold by up to 52.4 ps. Commit 173a1c9 puts
the delay ahead of the hold cells. It ran in eco-trial-6 on the routed
database of route-trial-1, and was not run in a full build.

Slew. The ECO's slew repair on its new global routes, with 40% margin,
left 18 pins on 2-pin nets from placement buffers over the limit. Commit
173a1c9 also splits wires longer than 120 um there.

3. Not checked
==============

The DRC deck ran on the windows that sign-off draws. The SRAM figures rest
on the typical-only SRAM view. The ECO of 173a1c9 was not run in a full
build, and ``signoff run --release`` was not run, since the top is not
signed off.
