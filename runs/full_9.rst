=============================================
Both levels from a clean checkout, run full-9
=============================================

Run full-9 started in a fresh clone of commit 7766c5c with an empty build
folder. That commit writes the tile's Liberty views in the same way as the
top's (undriven and unloaded ports, derated setup and hold, a min view per
corner), and the top's flow reads the tile's min views for hold. Every top
stage therefore ran again from new inputs.

The tile's flow ran as ``make tile-route tile-gds tile-views THREADS=4``
beside the top's synthesis. The top then ran to its views with 8 threads.
Its views were committed as 4080ae6 and pulled into the clone, and
``make signoff THREADS=8`` ran there. No flow input changed between
7766c5c and 4080ae6, so the flow steps of ``make signoff`` found every
stage up to date and only the sign-off steps ran.

1. Cause and fix
================

In run full-8 the model check failed on the tile's views alone:

.. code-block:: text

   model_check      FAIL      590  MODEL_CHECK FAIL 3468 of 11040 arcs outside 5 ps or 2%,
                                   worst +41.7 ps at lu_tile output_hold a_out_data[5] fall (SS, routed)

The tile's views came from ``write_timing_model`` alone, which ignores the
SDC's derates, counts the output load and the input driver twice, and
writes only the latest clock to output (section 10.4 of doc/flow.rst).
The top's views had been fixed in full-8, but the tile's writer was left
as it was, because the tile's views are inputs of every top stage.
``flow/lib/timing_view.tcl`` now reads the SDC without driving cells,
unloads the outputs and rewrites the checks and min views with
``flow/lib/view_ports.tcl``. Rewritten from full-8's tile database, the
tile's views had 0 of 3,570 arcs outside (run model-fix-2). The tile views
of full-9 are byte for byte equal to those.

2. Steps
========

.. table:: Steps of run full-9

   ==========================  =======  ==================================================================
   Step                        Seconds  Result
   ==========================  =======  ==================================================================
   tile flow, top synthesis    2,576    pass; tile database byte for byte equal to full-8's, views equal
                                        to the committed ones
   top flow to the hold stage  7,872    pass (detailed route 24 min, ECO 61 min, hold stage 21 min)
   top flow, sinks to views    2,692    pass
   tile sign-off               403      SIGNOFF PASS, 29 checks
   top sign-off                1,657    SIGNOFF PASS, 31 checks (rebuilt and record included)
   flat timing                 529      PASS: setup +16.0 ps (func SS), hold +7.0 ps (func FF), TNS 0
   skew, SLVT, outline,        50       pass (skew inside a tile 17.4 ps, across tiles 24.3 ps at SS;
   channels, M6, slices, IR             SLVT 9.5%, 2.4%, 8.0%; IR sum 2.016% and 1.961%)
   model check                 834      PASS, 0 of 11,040 arcs outside 5 ps or 2%, worst -2.4 ps
   turnaround, reset run,      307      pass (20 cycles; 11 top chains and 2 tile chains shift)
   scan shift
   whole ``make signoff``      3,799    16 of 16 steps pass; run 17,809 s from the clone
   ==========================  =======  ==================================================================

The stage times are the differences between the end times of the stage
logs. The clone waited about 14 minutes for the views commit before
``make signoff`` began.

3. The top
==========

The top's stages after the ECO are summarized below from each stage's own
log.

.. table:: Top stages after the ECO, run full-9

   ======  =========================================================================================
   Stage   Result
   ======  =========================================================================================
   ECO     1,172 delay cells at register and tile inputs, 2 at SRAM inputs, 4 leaf buffers made
           ``BUFx24``; setup SS +13.7 ps, hold SS -17.8 ps (full-8: +7.9 and -43.8 ps)
   hold    270 delay cells in six passes, 3,927 nets routed again; setup SS +20.2 ps, hold SS +11.3,
           TT +9.8, FF +6.0 ps; clock slew 71.4 ps at SS, no pin over 75 ps
   sinks   90 registers moved; 4 ``BUFx4`` beside 6 far registers with no nearer leaf (the two
           ``u_ring_cdc`` synchronizer stages among them); 80 nets routed, 0 router markers
   clean   0 SLVT swaps, 83 delay cells in three passes, 148 nets routed, 0 router markers; setup
           SS +20.2 ps, hold SS +11.3, TT +9.8, FF +7.0 ps
   final   own SS report: setup +20.16 ps, hold +11.26 ps
   ======  =========================================================================================

The sign-off figures of the top are compared with full-8 in the next
table.

.. table:: Top sign-off, full-8 and full-9

   ==============================  ===================  ===================
   Figure                          full-8               full-9
   ==============================  ===================  ===================
   setup WNS func SS / TT / FF     +10.2 / +202.8 /     +20.2 / +184.8 /
                                   +276.9 ps            +258.2 ps
   setup WNS shift SS              +394.4 ps            +386.5 ps
   hold WNS SS / TT / FF           +7.3 / +12.9 /       +11.3 / +9.8 /
   (both modes)                    +7.0 ps              +7.0 ps
   TNS                             0                    0
   clock slew at TT                36.6 ps              36.1 ps
   port skew at SS                 46.6 ps              49.9 ps
   IR drop VDD / VSS               1.627 / 1.613%       1.628 / 1.613%
   worst slew (limit 320 ps)       297.8 ps (FF)        273.9 ps (SS)
   power                           174.55 mW            174.56 mW
   cells placed                    54,316               54,447
   hold cells                      9,603                9,752
   model check                     3,468 arcs outside   0 arcs outside
   ==============================  ===================  ===================

The worst setup path at SS runs from ``u_bank_5.data_bus_q[1]`` to
``u_feed_b.head_data_q[1][14]``, a bank's read data into the B feeder as in
full-8. Hold cells by cause in full-9: scan shift 5,001, other top
paths 2,781, input ports 1,694, tile outputs 256 (152 in full-8, since the
tile's min views now give the earliest clock to output) and SRAM inputs
20. Routing 0 violations, DRC 0 markers beyond the stock ones, LVS clean,
mutants 29 of 30 and 19 of 20. The committed views equal the rebuilt
ones, and the main figures lie within 2% of runs/signoff.csv, which still
holds clean-2's record.

The model check finds no arc outside the limit. The worst deviations are
-2.4 ps for the tile (its flat insertion in ``u_tile_0_0`` at SS) and
-0.7 ps for the top (``ring_out_data[1]`` clock to output).

4. Release
==========

``make handoff RUN=release-3`` ran in the clone at 4080ae6: 14 files for
the tile (its three min views added) and 12 for the top, each with its
manifest. ``signoff run --release`` then ran on each level in the same
clone, each with its own output folder.

.. table:: Release runs, run release-3 (commit 4080ae6)

   =========  ===================================================================  =======
   Level      Verdict                                                              Seconds
   =========  ===================================================================  =======
   lu_tile    SIGNOFF PASS, 29 checks                                              about 420
   lu_engine  SIGNOFF PASS, 31 checks; faults 7 of 7, the flat timing, skew and    about 2,580
              IR sum faults of the release included
   =========  ===================================================================  =======

Lock is not applicable in the clone, which lies outside the workspace
that holds the locked limits. ``signoff lock`` passes in the project
checkout and in CI. Commit 4080ae6 is tagged ``v1.1``.
