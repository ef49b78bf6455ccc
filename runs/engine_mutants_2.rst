======================================================================
lu_engine mutants, runs engine-mut-4, engine-mut-5, equiv-1 to equiv-3
======================================================================

1. Draw
=======

``signoff run signoff/lu_engine.toml --only lock,design,bench,mutants``
was run on the tree of commit f327a74 with its own output folder
(build/signoff/bench_mutants, run engine-mut-4). The 12 bench runs pass,
and the draw is the one of ci-3. Three mutants were replaced as proved by
sign-off itself, and the same three survivors as in ci-3 remained::

    note: survivor 11 (all): rtl/lu_feed_b.sv:206: u_feed_b.shift_request
      stuck at 1 in 'shift_request && shift_push', in the logic of u_feed_b.push_s
    note: survivor 102 (control): rtl/lu_feed_a.sv:243: 'rank_lane_q == 3'(p)'
      stuck at 1, in the logic of u_feed_a.lane_data_q
    note: survivor 107 (control): rtl/lu_writeback.sv:138: u_bank_0.rst stuck
      at 0 in '(scaled_valid && (scaled_index == 4'(i))) || rst', in the logic
      of u_writeback.g_scaled[13].u_gate_scaled.enable

The bars are met with 29 of 30 mutants and 18 of 20 control mutants
caught. Each survivor was then judged against the specification and the
RTL. Survivor 11 is proved equivalent below, and the other two remain
survivors.

2. Survivor 11, B feeder push stage
===================================

The mutant loads ``push_s[1]`` from ``shift_push`` alone. ``push_next``
has one load, ``push_flag`` in lu_writeback, which is used only in
``push_q <= (shift_flag && push_flag) || store_s[3]``. ``shift_flag``
follows ``shift_s`` through the same number of stages, and both
pipelines clear on the same reset and are sampled on the same edges of
``datapath_clk``. The AND with ``shift_flag`` therefore restores the term
that the mutant drops, so ``store_push`` and every other output are
unchanged.

This is proved by scripts/mutant_equiv.py (``make mutant-equiv``). It
copies rtl/lu_feed_b.sv with line 206 changed as in the mutant, and
tests/mutant_equiv/lu_push_miter.sv places the RTL and the mutant copy
side by side, each with lu_writeback and the datapath clock gate wired as
in lu_engine and every other input free. The ICG cell takes its model
from tb/models. The clock gates become logic of the formal clock, every
register starts at zero, and ``abc pdr`` proves that no output of the
miter ever differs (run equiv-1, 9 min). The same flow with the line
changed to ``shift_request || shift_push`` (``make mutant-equiv-plant``)
fails at step 7, which shows that the miter sees a change of that line.

3. Survivors that remain
========================

Neither survivor changes a port in any run that the sequencer can make,
so no bench run can catch them. A proof of either needs the sequencer
and, for 102, the tiles in the miter, which was not attempted. Each stays
a survivor for the reason given below.

Survivor 102 writes the rank-one element into every lane register while
``rank_valid_q`` is set, instead of only into lane ``rank_lane_q``. The
tag bits are not in the changed logic, so the other lanes keep their
tags, which carry neither the valid nor the last bit in that cycle. Rank
elements are issued only in leaf periods, and A steps only in stream
passes. A leaf ends 46 slots after its last rank element, and a stream
engine run ends with a flush period of 54 slots without steps before the
next leaf starts. The A lane pipeline is 11 stages long, so no valid A operand meets a rank element. A PE writes
its accumulators only for a valid operation and swaps only on a last one,
and the A outputs of tile column 3 are left open, so an A operand without
those bits reaches no port.

Survivor 107 keeps entry 13 of the scaled column closed while ``rst`` is
set, so after a core reset it holds its old value instead of the value on
``scaled_data``. That value is never merged. Each pair period writes
entry i with the scale of row pair_base + i in slots 7 to 22, and merges
entry i into row pair_base + i from slot 38 of the same period. The merge
is loaded into the write register only when that row is below R and is
not the pivot row, and in that case its scale was written in the same
period. Swap and pivot writes, which also load the write register, fall
outside the merge slots.

4. Results
==========

The outcome of each survivor is given below.

.. table:: Survivors of engine-mut-4

   ========  ========================  ===============================  ==================  ========
   Mutant    Place                     Test or proof                    Result              Run
   ========  ========================  ===============================  ==================  ========
   11        rtl/lu_feed_b.sv:206      formal miter, lu_push_miter      proved equivalent   equiv-1
   102       rtl/lu_feed_a.sv:243      none, reached by no bench run    survivor            none
   107       rtl/lu_writeback.sv:138   none, reached by no bench run    survivor            none
   ========  ========================  ===============================  ==================  ========

The proof is outside sign-off, so ``signoff run`` still counts mutant 11
as a survivor. The figures before and after are given below.

.. table:: Top mutants

   ============================  =============  ======================
   Figure                        ci-3           engine-mut-4, equiv-1
   ============================  =============  ======================
   bench runs passing            12 of 12       12 of 12
   all mutants caught            29 of 30       29 of 30
   control mutants caught        18 of 20       18 of 20
   survivors proved equivalent   none           1 (mutant 11)
   survivors judged by reading   3              2
   ============================  =============  ======================

5. After the clock gate change
==============================

Commits 119ef09 and 87971b7 give lu_feed_a, lu_writeback and lu_pivot a
free clock and a datapath enable, and change the store queue gates of
lu_stream. lu_push_miter now drives ``free_clk`` from ``clk`` and
``datapath_enable`` from ``busy``, as lu_engine does. The same command
on the tree of 43743fe (build/signoff/bench_mutants_gates, run
engine-mut-5) passes the 12 bench runs and gives this draw::

    note: survivor 11 (all): rtl/lu_feed_b.sv:206: u_feed_b.shift_request
      stuck at 1 in 'shift_request && shift_push', in the logic of u_feed_b.push_s
    note: survivor 102 (control): rtl/lu_feed_a.sv:245: 'rank_lane_q == 3'(p)'
      stuck at 1, in the logic of u_feed_a.lane_data_q

The writeback mutant is no longer drawn, because its gate enable now
carries ``datapath_enable``. Mutant 107 of this draw is in the sequencer
and is caught by the ring run. The proof of mutant 11 passes again on this
RTL (run equiv-2, 9 min), and mutant 102 stays a survivor for the reason
of section 3.

.. table:: Draws before and after the clock gate change

   ============================  ==============  ==============
   Figure                        engine-mut-4    engine-mut-5
   ============================  ==============  ==============
   bench runs passing            12 of 12        12 of 12
   all mutants caught            29 of 30        29 of 30
   control mutants caught        18 of 20        19 of 20
   survivors proved equivalent   1 (equiv-1)     1 (equiv-2)
   survivors judged by reading   2               1
   ============================  ==============  ==============

The planted failure was run on the RTL of f327a74 only. The proof of mutant 11 leaves ``scan_en`` free, so it covers shift mode
as well. It starts from zeros, as the mutant check of sign-off does, and a
start from other states was not checked. The reasons for 102 and 107 rest
on a reading of rtl/lu_sequencer.sv and have no proof.

6. Survivor 102, A feeder rank lanes
====================================

In the Yosys reading, line 245 gives one compare cell for each lane p.
Each cell enables both ``lane_data_q[p]`` and the select bit
``lane_tag_q[p][1]``, which line 247 writes in the same branch. With the
compare stuck at 1, every lane takes ``rank_data_q`` and
``rank_select_q`` while ``rank_valid_q`` is set. The valid and last bits
are written at line 260 under their own compare and do not change. The
checks below replace the compare in the line as written, which changes
all eight lanes at once. A lane's registers read only their own compare,
so a mutant of one lane's cell changes that lane exactly as here and
leaves the other lanes equal to the RTL. The checks cover it as well.

A PE reads the A data only for a valid operation, and the select bit
only for a valid or a last one (lu_pe.sv, lines 87 to 89 and 371 to
375). The proof therefore uses one relation between two copies of an A
lane, in which the valid and last bits are equal, the select bits are
equal where either is set, and the data are equal where valid is set. It
is made of three checks, each run by scripts/mutant_equiv.py with
``abc pdr`` from a start of zeros, with ``scan_en`` and every input not
named below left free.

.. table:: Checks of survivor 102

   ===========  ================  ==========================================  ===========================================
   Check        Miter             Design                                      Proved in every cycle
   ===========  ================  ==========================================  ===========================================
   gap          lu_rank_gap       lu_sequencer driving lu_feed_a on the       ``rank_valid_q`` is clear while any of
                                  top's datapath gate                         ``valid_q[10:3]`` is set
   lanes        lu_rank_miter     lu_feed_a and its mutant with the same      the relation on each of the 8 A lanes, and
                                  inputs on the datapath gate, the gap        equal bank read outputs
                                  assumed on the RTL copy
   operand      lu_operand_miter  two copies of lu_tile, with A lanes in the  equal B, drain and scan outputs, the
                                  relation and every other input shared       relation on both east lanes, and the
                                                                              relation on every PE register
   ===========  ================  ==========================================  ===========================================

A mutant lane differs from the RTL's only after an edge at which
``rank_valid_q`` is set, and it then carries the valid and last bits
that stage ``valid_q[p+3]`` held at that edge. The gap check shows that
these stages are empty whenever a rank element is there. It needs the
sequencer, because the gap comes from its slot schedule (section 3). The
lanes check takes the gap as an assumption on its RTL copy, whose
registers depend only on the shared inputs, so the two checks together
prove the relation for the feeder as lu_engine drives it. The lanes
check also proves the bank read outputs equal, so the banks return the
same words to both copies.

The operand check needs relations on the PE pipeline registers as well
(operands, product and sum stages, accumulators and drain registers),
which are asserted and proved with the outputs.

Joining the checks into equality of the top's ports rests on a reading
of rtl/lu_engine.sv. The A lanes reach only the west inputs of tile
column 0, the east outputs of columns 0 to 2 reach only the next
column's west inputs, and those of column 3 are left open. Every other
tile input comes from a port, the B feeder, the tile above or the tile
reset, none of which reads an A lane. Taken column by column, the
operand check then gives equal B, drain and scan outputs at every tile,
and no other unit reads the A feeder's lanes, so every port of lu_engine
is equal in every cycle. A single proof of the top's ports was not
attempted, since 64 PEs and both feeders are far beyond what ``abc pdr``
closed here (the tile alone took 15 min).

``make mutant-equiv`` now runs both mutants. Before the checks,
mutant_equiv.py merges the cells that the two copies share
(``opt_merge`` ahead of ``clk2fflogic``). The proof of mutant 11 took
4 min with it, against 9 min in equiv-2. The run on the tree of cc31233
(run equiv-3) took 21 min (1,239 s), one proof at a time, and gave::

    EQUIV PASS feed_b_push mutant lu_push_miter: no assertion of lu_push_miter fails from a start of zeros (220 s)
    EQUIV PASS feed_a_rank mutant lu_rank_gap: no assertion of lu_rank_gap fails from a start of zeros (81 s)
    EQUIV PASS feed_a_rank mutant lu_rank_miter: no assertion of lu_rank_miter fails from a start of zeros (46 s)
    EQUIV PASS feed_a_rank mutant lu_operand_miter: no assertion of lu_operand_miter fails from a start of zeros (892 s)

Each of the four sby runs ended with ``engine_0 (abc pdr) returned PASS``
and ``DONE (PASS, rc=0)``.

``make mutant-equiv-plant`` runs each check with its plant, and each
must fail. The plants are listed below with their results from the same
tree, which took 3.4 min (204 s) together with the plant of mutant 11.

.. table:: Plants of survivor 102

   ===========  ======================  ==========================================  =======================  ====  ====
   Check        Line                    Plant                                       Failed assertion         Step  Time
   ===========  ======================  ==========================================  =======================  ====  ====
   gap          lu_sequencer.sv:1203    ``rank_valid <= rank_next || step_next``    the gap                  135   37 s
   lanes        lu_feed_a.sv:245        ``rank_lane_q == 3'(7 - p)``                lane select and data     3     4 s
   operand      lu_pe.sv:372            ``write0`` without ``add_valid_q``          PE register relation     7     41 s
   ===========  ======================  ==========================================  =======================  ====  ====

The figures before and after are given below.

.. table:: Survivors before and after equiv-3

   ============================  ===================  =====================
   Figure                        engine-mut-5         equiv-3
   ============================  ===================  =====================
   survivors proved equivalent   1 (mutant 11)        2 (mutants 11, 102)
   survivors judged by reading   1                    none
   ``make mutant-equiv``         9 min (equiv-2)      21 min
   ============================  ===================  =====================

Both proofs are outside sign-off, so ``signoff run`` still counts
mutants 11 and 102 as survivors, and the draw was not run again. The
checks start from zeros, as the mutant check of sign-off does. The step
from the three checks to the ports of lu_engine is a reading of its
wiring and was not checked by a tool. The operand plant is caught by the
PE register relation. A bounded run of the same plant with only the
output assertions reached 9 steps in 15 min without a result, so the
output assertions alone were not seen to fail on it.
