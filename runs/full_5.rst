=============================================
Both levels from a clean checkout, run full-5
=============================================

Run full-5 started in a fresh clone of commit 22792d0. The tile's flow and
the top's stages up to the detailed route ran there as separate make
targets (``make tile-route tile-gds tile-views THREADS=4``, then ``make
engine-ideal engine-cts build/lu_engine/5_3_route.odb THREADS=8``). The
clone was then brought to commit dbaaacc and ``make signoff THREADS=8`` ran
in it. The clone moved once more, to 2ac6fe3, while that run was inside
the ECO; that commit changed only ``flow/lu_engine/hold.tcl`` among the
stage inputs, so the ECO is that of dbaaacc and the hold stage, the final
database, the views and every check are those of 2ac6fe3. Every stage before
the ECO was up to date by content when ``make signoff`` began and was not
run again.

1. Steps
========

.. table:: Steps of run full-5

   ===============================  =======  ==================================================================
   Step                             Seconds  Verdict
   ===============================  =======  ==================================================================
   tile flow (first target)         2,378    pass
   top stages to detailed route     3,553    pass
   top flow (ECO to views)          6,157    pass
   tile sign-off                    304      SIGNOFF PASS, 29 checks
   top sign-off                     1,719    SIGNOFF FAIL, 26 passed: failed clocks, electrical, rebuilt;
                                             open slack, record
   ===============================  =======  ==================================================================

The top's steps shared the machine with the trials of runs/engine_hold.rst,
so their times are longer than in full-4.

2. The top
==========

The top's placement does not repeat between clean runs: the placed
database of full-5 differs from full-4's, and its routed top before the
ECO stood at -101.7 ps on the global routes against -70.6 ps in full-4.

.. table:: Top sign-off, full-4 and full-5

   ==========================  =========================  ===========================================
   Figure                      full-4                     full-5
   ==========================  =========================  ===========================================
   setup WNS func SS           -23.7 ps (3 endpoints)     -15.8 ps (1 endpoint, ``scan_in[6]`` to
                                                          ``u_tile_0_3/scan_in[0]``)
   setup WNS func TT, FF       +143.6, +197.5 ps          +115.1, +185.2 ps
   setup WNS shift SS, TT, FF  +956.9, +1,041.4,          +295.7, +511.8, +636.0 ps
                               +1,085.5 ps
   hold WNS SS, TT, FF         -52.4, -37.0, -35.7 ps     +7.8, +11.2, +2.3 ps (both modes)
   slew and capacitance        18 pins over 320 ps        none over the limits
   clock slew at TT            56.0 ps                    123.5 ps on 17 register clock pins
                                                          (``u_stream.g_queue[2].entry_q[26]/CLK``)
   hold cells                  7,574                      11,303
   cells placed                51,154                     55,905
   ==========================  =========================  ===========================================

The electrical class failed only because its pending row had nothing left
to cover, and rebuilt because the committed views were those of full-4.
The remaining setup miss is a port path into a tile's scan input, which
the hold stage's useful skew cannot move, since it ends at no top
register. The slow clock edges sit on one leaf of the stream queue's gated
clock; the hold stage routes again the signal nets beside its new cells,
and it was not checked whether a gated clock net was among them.
