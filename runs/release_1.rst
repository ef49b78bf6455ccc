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
   lu_engine  not finished when this record was written (rtl, 1,958 s, and every check
              before it passed)
   =========  ============================================================================

The clone lies outside the workspace that holds the locked limits, so the
lock check was not applicable in these runs; ``signoff lock`` passes in
the project's own checkout and in CI (run ci-10).

A first --release run of the top, in the build folder of clean-2 (22 GB,
with six sign-off runs of 3 GB each), failed its faults check: the
fault-free copies of the flat timing and skew faults lacked
``build/signoff/tile_full/layout/final.v``, although the faults name it
under ``needs``, because the project was over 3 GB and the command copies
larger built files only on demand. The layout fault ``channels``, whose
``needs`` names ``build/lu_engine/6_final.odb``, had its file. The smaller
clone above avoids the copy limit. Why ``needs`` did not bring the file
into the fault-free copy was not found.
