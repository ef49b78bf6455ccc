=====================================================
Top through the sink and clean stages, run clean-2
=====================================================

Run clean-2 took the top's hold database of the clean run full-6 (fresh
clone; tile at 8bbd746, top at e2f6caa, runs/full_6.rst) through the two
stages that commit 2dada85 puts after the hold stage, then through the
final stage, GDS and views. It ran in a second clone holding a copy of
full-6's build, as ``make engine-route engine-gds engine-views
THREADS=6``, alongside run full-7 on the same machine. Every stage up to
the hold stage was up to date by content and was not run again.

1. Diagnosis from clean-1
=========================

Run clean-1 (runs/full_6.rst, section 3) made its hold cells first and
moved 53 far registers afterwards, without timing the moves. Sign-off
then failed hold by 9.2 ps at FF. Its worst path,
``u_stream.main_data_q[101]/QN`` to ``u_stream.g_queue[2].entry_q[105]/SI``
(func FF, hold.rpt of that sign-off run), starts at a register that the
stage had moved from 53.4 um to 5.2 um of its leaf: the launch clock
arrived earlier, and no delay cell was left on the path.

2. Fix
======

- ``flow/lu_engine/sinks.tcl`` (stage 5_6_sinks) moves the far registers
  first, routes only the old and new leaf nets, writes its database and
  extracts it.
- ``flow/lu_engine/clean.tcl`` (stage 5_7_clean) times that extraction
  with SS, TT and FF loaded, swaps the last setup paths to SLVT, then puts
  a delay cell at every register input within 7 ps of a hold miss (24 ps
  behind tile outputs, 15 ps behind input ports) in both modes, splits slow
  loads, routes the changed nets, and reports its timing on a new
  extraction.
- ``flow/lu_engine/final.tcl`` now reads back the SPEF that it writes, so
  that its own SS report is on its extraction. Before, it timed the
  database with no parasitics, which is why its report (setup +141.3 ps,
  hold -115.6 ps in full-6) did not match sign-off.

3. Stages
=========

.. table:: Stages of run clean-2 (each stage's own log)

   ============  =========  =====================================================================
   Stage         Ended      Result
   ============  =========  =====================================================================
   sinks         11:21      58 registers moved, 64 nets routed, 0 router markers; after it
                            setup SS -11.3 ps, hold SS -5.6, TT -7.6, FF -9.3 ps; register clock
                            slew 37.1 ps worst (SS), 0 pins over 75 ps
   clean         11:48      21 SLVT swaps, 78 delay cells in two passes (69, then 9), no input
                            left short, one 34-load split of ``net9350``, 149 nets routed,
                            0 router markers; after it setup SS +7.8 ps, hold SS +6.3, TT +9.4,
                            FF +7.0 ps
   final         11:53      own SS report: setup +6.83 ps, hold +6.27 ps, TNS 0
   GDS, views    11:56
   ============  =========  =====================================================================

The clock times are UTC; the run started at 11:05, so the four stages took
about 51 minutes with 6 threads on a machine shared with run full-7.
The sink stage's own hold figures (-9.3 ps at FF) equal those that
sign-off measured on clean-1 (-9.2 ps), so the stage's extraction and
timing stand in for sign-off's to about 0.1 ps here.

.. table:: Hold cells in the final top of clean-2, by cause (reports/6_final_hold_cells.txt)

   ============================  =====
   Cause                         Cells
   ============================  =====
   SRAM inputs                   204
   input ports                   2,416
   other top paths               1,879
   scan shift paths              4,553
   tile outputs into the top     167
   total                         9,219
   ============================  =====

The report counts the clean stage's cells (``clean_hold_*``) since
2dada85; clean-1's 19 port cells were not counted in its report.

4. Sign-off
===========

``signoff run signoff/lu_engine.toml`` on that database (output
engine_clean2, 1,839 s), with the top's new views in views/ and full-6's
tile run in place: SIGNOFF OPEN, 30 checks passed, open: record (the
figures of run top-final-1, see signoff/pending); lock, frozen and
antenna not applicable.

.. table:: Top sign-off, clean-1 and clean-2

   ==========================  ==============================  ==============================
   Figure                      clean-1                         clean-2
   ==========================  ==============================  ==============================
   verdict                     FAIL, 29 passed                 OPEN, 30 passed (record open)
   setup WNS func SS, TT, FF   +7.6, +127.9, +186.8 ps         +6.8, +127.8, +186.8 ps
   setup WNS shift SS, TT, FF  +331.8 ps at SS                 +331.1, +544.5, +659.9 ps
   hold WNS SS, TT, FF         -5.6, -7.6, -9.2 ps             +6.3, +9.4, +7.0 ps
   hold TNS                    -57.4 ps at FF                  0
   clock slew at TT            36.3 ps                         36.3 ps, 0 of 8,015 pins over
   port skew, SS               not read                        40.0 ps (limit 62.5)
   slew over 320 ps            none                            none (worst 271.2 ps at FF)
   IR drop VDD, VSS            not read                        1.627%, 1.613%
   power                       174.59 mW                       174.59 mW
   cells placed                53,705                          53,764
   router violations, DRC      0, 0                            0, 0
   ==========================  ==============================  ==============================

The worst setup path is ``st_ready`` to ``u_stream.st_data_q[247]/D``; the
worst hold paths are ``u_bank_4`` read data into ``u_feed_a.converted_q[40]``
at SS, a scan path in the stream queue at TT, and a scan path from
``u_feed_b.skew_data_q[6][108]`` into ``u_writeback.hold_q[206]/SI`` at FF.

5. Own checks
=============

``make own-checks`` on clean-2's sign-off run and full-6's tile run:

.. table:: Own checks, run clean-2

   ===============  ====================================================================
   Check            Result
   ===============  ====================================================================
   flat timing      PASS: setup WNS +7.4 ps (func SS), hold WNS +4.2 ps (func FF),
                    TNS 0, over four sessions (func and shift, SS and FF)
   skew             PASS: inside a tile 17.4 ps at SS, 11.0 ps at FF; across tiles
                    21.2 ps at SS, 13.3 ps at FF
   SLVT share       PASS: tile 9.5%, top 2.7%, engine 8.1%
   outline          PASS: 58.32%, aspect +0.10%
   channels         PASS: 24 channels, 9.852 to 10.044 um
   M6 reservation   PASS: 290 of 869 tracks free (33.4%)
   slices           PASS: 664 of 664 registers on their slots
   IR sum           see the run table: the first call ran before sign-off had written
                    its report and failed as not run
   model check      see the run table
   ===============  ====================================================================
