==============================================================
Skew inside a tile over every flop, run skew-1
==============================================================

Run skew-1 measured the clock skew inside a tile over every flop of each
tile copy, on release 1.3's final databases. The check before the mend
took a tile register into its arrival table only when it was a slice
register or on a path through the tile's pins, so the 280 registers of
the multiply stage and the align-add loop of each tile's four PEs were
never measured (688 of the 968 flops of a tile were).

1. Databases
============

A fresh clone at tag v1.3 (a4038d9) with an empty build folder rebuilt
both levels as full-11 did: ``make tile-route tile-gds tile-views
THREADS=4`` beside ``make engine-synth THREADS=8``, then ``make
engine-ideal engine-cts engine-route engine-gds engine-views THREADS=8``.
The tile took 2,913 s and the top 16,230 s from the clone's start, beside
a CI run (ci-21) for part of the time. The top's final database, DEF and
GDS have the SHA-256 sums that signoff/base_of_record.txt gives for
full-11 (``6f1a12fb...``, ``d3dbbc42...``, ``c5e7e3c3...``), and the
Liberty and LEF views of both levels equal the committed ones, so these
are release 1.3's databases.

The clone was then pulled to 14be85e, which holds the mended scripts,
the planted case and its sign-off fault, and changes no flow input.

2. Steps
========

.. table:: Steps of run skew-1 (commit 14be85e on the rebuilt databases)

   ==================================  =======  ===========================================================
   Step                                Seconds  Result
   ==================================  =======  ===========================================================
   tile, ``signoff run --release``     409      SIGNOFF PASS, 29 checks
   top, ``signoff run --release``      2,953    SIGNOFF FAIL on ``faults`` alone: 30 checks pass, 7 of
                                                8 faults caught (``clock_skew_loop`` among them); the
                                                ``ir_sum`` fault's clean command failed, since it reads
                                                ``build/signoff/engine_full/report.json`` and this run,
                                                given that folder as ``--out``, had emptied it
   top, ``--release --only faults``    1        refused by sign-off (a release runs every check)
   top, second ``--release``           2,778    SIGNOFF PASS, 31 checks, faults 8 of 8 with
                                                ``clock_skew_loop``, into
                                                ``build/signoff/engine_release``, beside ci-22
   checks of 184a8c1, planted case     427      the checks before the mend, flat run of ``func`` at SS
                                                and FF with ``tests/cases/skew_loop_bad.tcl``, on the
                                                flow's netlists
                                                and extractions as the sign-off fault reads them:
                                                ``CLOCK_SKEW PASS SS inside 17.4 ps``, 688 registers a
                                                tile written; the flat run itself fails (setup -29.1 ps at
                                                ``u_tile_1_2/u_pe_1_1/drain1_q[19]/D``, hold -137.7 ps at
                                                ``u_tile_1_2/u_pe_1_1/add_sum_q[13]/SI``)
   ``make own-flat-timing``            505      PASS: setup +16.0 ps (func SS), hold +7.0 ps (func FF),
                                                TNS 0 over 4 sessions; 968 registers written a copy
   ``make own-skew``                   0        PASS: inside 17.4 ps (``u_tile_0_1``) at SS and 11.0 ps
                                                (``u_tile_2_3``) at FF over 968 registers a tile; across
                                                35.2 ps and 24.4 ps
   ``make own-plant-skew-loop``        366      caught: ``CLOCK_SKEW FAIL SS inside 165.5 ps
                                                (u_tile_1_2)``, FF 160.4 ps, widest pair ending at
                                                ``u_tile_1_2/u_pe_1_1/add_sum_q[13]`` in both corners
   ``make own-plant-skew``             348      caught: ``CLOCK_SKEW FAIL SS inside 228.3 ps
                                                (u_tile_2_1)``, the hop register
                                                ``u_pe_1_1/drain1_q[5]`` 200 ps late
   ==================================  =======  ===========================================================

Release 1.3's own release run (release-5) gave its ``--release`` runs
folders of their own beside ``make signoff``'s ``build/signoff/*_full``,
from which the ``ir_sum`` fault reads the IR figures; skew-1's top run was
given ``build/signoff/engine_full`` itself. ``make own-ir`` on the folders
it left passes (sum 2.100% and 1.961%), as in full-11. The second top
``--release`` run, into ``build/signoff/engine_release``, judged every
fault with the change: SIGNOFF PASS, 31 checks, faults 8 of 8.

3. Figures
==========

.. table:: Clock skew inside a tile (ps), own check on sign-off's extraction

   ===========================================  ======================  ======================
   Registers of each tile copy                  SS                      FF
   ===========================================  ======================  ======================
   every flop, 968 a tile                       17.4 (``u_tile_0_1``)   11.0 (``u_tile_2_3``)
   slice and port registers, 688 (old check)    17.4                    11.0
   the other 280 (multiply stage and loop)      12.1                    9.2
   ===========================================  ======================  ======================

The last two rows split the same arrival tables by their slice and port
columns, read with a short scratch script that is not committed. In every
copy the clock arrivals of the 280 loop and multiply registers
lie within the range of the slice and port registers, at least 0.54 ps
inside it at SS and 0.63 ps at FF, so the spread over every flop equals
the old figure. The widest pair is
``u_pe_1_0/acc0_q[28]`` to ``u_pe_0_0/b_data_q[7]`` in both corners.
Skew across tiles, over the hop registers as before: 35.2 ps at SS and
24.4 ps at FF. The target of 80 ps inside a tile is met, so no layout
run was made.
