====================================
lu_engine mutants, run engine-mut-1
====================================

``signoff run signoff/lu_engine.toml --only mutants`` on the tree of
commit 097f8d6. It stopped before drawing a mutant, because the bench did
not pass on the design as Yosys reads it::

    error run: with no mutant on, run test=full of lu_engine_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL full at 136126.86 ns:
    store beat 2 expected ...3fd8014e3f6189ba3f7f158b
                     seen ...3fd8014e000000003f7f158b

Every scaled L value in lanes 1 to 7 came out zero. The write-back merged
the value into a lane chosen at run time with a part-select on the left
of an assignment. Yosys turns that into a mask and a shift with a
negative offset, and Verilator places the shifted value in lane 0, while
the mask still clears the chosen lane. The first difference between the
two readings was at cycle 3,766, in ``write_q`` lane 1.

The merge now compares the lane with constants in a loop (commit
8595e03), which means the same in every reading and kept the unit's size
(7,040 mapped cells before and after). It was the only run-time
part-select on the left of an assignment in rtl/.

.. table:: Top mutants before and after

   ====================  =============  =============
   Figure                engine-mut-1   engine-mut-2
   ====================  =============  =============
   bench on Yosys RTL    fails (full)   passes
   all mutants caught    not drawn      25 of 30
   control caught        not drawn      16 of 20
   ====================  =============  =============

engine-mut-2 misses the bar of 26 of 30. Its survivors are answered by
better tests in the top bench, recorded in the next mutant run.
