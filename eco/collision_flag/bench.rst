======================================
Collision flag change: testbench items
======================================

1. Design
=========

The change adds the core-domain flag ``collided``, which the core sets
when it answers a ``COMMAND`` write with error 2 and clears when it
accepts a ``COMMAND`` write. A core reset clears it, and every other
request leaves it as it is. A two-stage synchronizer on ``ring_clk``,
cleared by the ring reset, carries it to ``RING_STATUS[1]``, which is
read only. ``RING_STATUS[0]`` keeps its write-1-to-clear behaviour.

``tb.patch`` is a unified diff against ``tb/lu_engine_tb.sv`` of release
1.2. It adds a model of the flag to the bench's ring monitor, checks bit 1
of every ``RING_STATUS`` read that the bench already checks against that
model, and adds the items of section 2 to the ``test=ring`` run.
``design.json`` is unchanged, so the bench keeps its twelve runs.

2. Items
========

The items run in ``test=ring``, the first before ``test_ring`` and the
others after ``test_ring_meet``. They are listed below, and every failure
line names its item.

.. table:: Collision flag items

   =======================  ===========================================================================
   Item                     Check
   =======================  ===========================================================================
   ``collided_reset``       ``RING_STATUS`` reads 00 after power-up
   ``collided_set``         a ``COMMAND`` write during a held load gets error 2, and ``RING_STATUS``
                            then reads 11 with the overrun set beforehand
   ``collided_held``        ``STATUS``, ``PIVOT[7]`` and ``COMMAND`` reads, a read and a write of the
                            unmapped 0x9a and a second error 2 leave bit 1 set, and a ``RING_STATUS``
                            write of 0xfffff clears bit 0 alone
   ``collided_clear``       bit 1 stays set at the end of the command and after error 3, clears on the
                            answer to an accepted store, and a write of ones leaves it clear
   ``collided_core_reset``  with the flag and the overrun set, a core reset leaves ``RING_STATUS`` at 01
   ``collided_ring_reset``  with both bits set, a ring reset clears the overrun, and the flag of the
                            core reads back as 10 once the ring copy has refilled
   =======================  ===========================================================================

A held load is a load of ``small_in`` whose beats the bench offers only
when the item releases it, so ``busy`` stays high for as long as the item
needs.

3. Model rules
==============

The monitor sets the model on error 2 to a ``COMMAND`` write and clears it
on a kind 2 answer to one. A core reset clears it. A read of
``RING_STATUS`` is checked against the model as it stood when the node
took the read, so a read sent after the answer sees the new value. Bit 1
is not checked in the cases below.

.. table:: Reads with bit 1 unchecked

   ====================================================  ==============================================
   Case                                                  Reason
   ====================================================  ==============================================
   read taken within 8 ``ring_clk`` cycles after         the ring copy can still hold its old value or
   either reset is released, unless the flag was         the 0 of its own reset
   clear throughout
   ``COMMAND`` write answered with error 5, or lost to   the write can still reach the core, so the
   a ring reset                                          flag is unknown until the next answered write
   error 2 to a write taken before a core reset          the reset has cleared what the answer set
   ====================================================  ==============================================

The read that ``collided_ring_reset`` sends for the fourth edge after the
ring reset is one of these, so only its overrun bit is checked and its
value is printed.

4. Running the patched bench
============================

The patch is applied to a copy, because ``tb/`` stays as released. From
the repository root, with the copy in ``build/``:

.. code-block:: sh

   mkdir -p build/bench_collided/flow/lu_engine
   cp -r rtl tb tests doc model constraints signoff design.json build/bench_collided/
   cp flow/lu_engine/config.tcl build/bench_collided/flow/lu_engine/
   cd build/bench_collided
   patch -p1 < ../../eco/collision_flag/tb.patch
   signoff run signoff/lu_engine.toml --only design,bench --out build/signoff/bench_collided

The ``doc``, ``model``, ``constraints`` and ``flow`` files are needed only
by the ``design`` check, which tests that the files named in
``design.json`` exist. The changed RTL is applied to the same copy with
``patch -p1`` from ``eco/collision_flag/rtl.patch`` before the bench is
run.

One run can also be built and run by Verilator directly in the copy:

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps -Itb \
       --top-module lu_engine_tb -Mdir obj tb/models/*.sv \
       $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
       tb/lu_engine_tb.sv
   obj/Vlu_engine_tb +test=ring +period_ns=1.25

5. Results
==========

The patched bench was run on the released RTL and on the RTL with
``rtl.patch`` of commit ea21d09 applied, through ``signoff run ...
--only design,bench`` and through Verilator directly. The outcomes are
given below.

.. table:: Patched bench results

   ===============  ======================  ===========================================================
   RTL              Runs that pass          ``test=ring``
   ===============  ======================  ===========================================================
   release 1.2      11 of 12                fails on 13 checks in ``collided_set`` to
                                            ``collided_ring_reset``, and ``collided_reset`` passes
   with rtl.patch   12 of 12                passes, and also from seeds 1 to 30
   ===============  ======================  ===========================================================

On the changed RTL the read on the fourth edge after the ring reset
returned 00002 in all 31 runs of ``test=ring``, so the ring copy had
already refilled there. ``test=ring`` adds 3 us of simulated time, and the
run took 0.34 s.
