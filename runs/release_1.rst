===========================
Release runs, run release-1
===========================

1. Databases
============

The release is built from the best routed databases of both levels:

- the tile of the clean run full-6 (fresh clone at 8bbd746), which full-7
  rebuilt byte for byte;
- the top of run clean-2: full-6's top hold database (top stages at
  e2f6caa) taken through the sink and clean stages, final database, GDS
  and views at 2dada85 (runs/clean_2.rst).

The committed views (views/) are these databases' views. A build of the
top at a later commit gives another layout (runs/full_7.rst), so the
released top is not rebuilt exactly by ``make signoff`` at the tag.

2. Hand-off folders
===================

``make handoff RUN=release-1`` ran on those databases at commit 9c0b435:
build/handoff/lu_tile holds 11 files and build/handoff/lu_engine 9 files,
each listed with its size, SHA-256, run and commit in manifest.tsv. Its
LEF and Liberty files are byte for byte the committed views.

3. Release sign-off
===================

``signoff run --release`` ran for each level in a clone of commit 60ec9e3
that held only the final databases, views, the tile's sign-off run and
the top's flat-timing inputs (1.6 GB), with the output outside the
project:

.. table:: Release sign-off, run release-1

   =========  ============================================================================
   Level      Verdict
   =========  ============================================================================
   lu_tile    SIGNOFF PASS, 29 checks; lock, frozen, macros, antenna and levels not
              applicable
   lu_engine  SIGNOFF FAIL, 30 passed, failed faults: the flat timing and skew faults
              could not run (below); every other check and the record pass
   =========  ============================================================================

The clone lies outside the workspace that holds the locked limits, so the
lock check was not applicable in these runs; ``signoff lock`` passes in
the project's own checkout and in CI (run ci-10).

Both --release runs of the top failed only their faults check, on the
two faults that are run for the release alone (flat timing and skew). In
each, the fault-free copy of the project lacked
``build/signoff/tile_full/layout/final.v``, so the command failed without
the fault and the fault could not be judged:

.. code-block:: text

   error flat_timing: the command fails without the fault: make: *** [scripts/signoff.mk:49: own-flat-timing] Error 2
   FLAT_TIMING FAIL not run: file build/signoff/tile_full/layout/final.v is missing

The faults name that file under ``needs``. The first run, in the build
folder of clean-2 (22 GB), noted that the project was over 3 GB and that
its copies lacked larger built files. The second, in the 1.6 GB clone,
printed no such note and still lacked the file, while the ``channels``
fault of the same run had ``build/lu_engine/6_final.odb`` from its
``needs``. Files of other sign-off runs under build/signoff/ appear to be
left out of the copies whatever ``needs`` says. This is recorded as a
limit of the command (tool), not settled. The project's own planted
failures of the two checks (``make own-plant-flat`` and ``make
own-plant-skew``) stand in for them; their results are in section 4.
No pending row is kept for the item, because an ordinary run does not run
these faults and would reject the row.

4. Own planted failures of flat timing and skew
===============================================

Both targets ran in the release clone on clean-2's top and full-6's tile
(run release-1). Each passes only when its check fails on the planted
input, for the planted reason, and both did:

.. table:: Planted failures, run release-1

   ======================  =================================================================
   Target                  Check line
   ======================  =================================================================
   make own-plant-flat     FLAT_TIMING FAIL setup WNS -640.9 ps (func SS at
                           ``u_tile_2_1/u_pe_0_1/add_sum_q[26]/D``)
   make own-plant-skew     CLOCK_SKEW FAIL SS inside 217.4 ps (``u_tile_2_1``), across
                           221.2 ps
   ======================  =================================================================
