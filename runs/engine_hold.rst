==============================================
Top ECO and last hold stage after run full-4
==============================================

Run full-4 (runs/full_4.rst) left the top at setup -23.7 ps and hold
-52.4 ps at SS, with 18 pins over the slew limit. The trials below ran the
ECO and the new hold stage on copies of full-4's routed databases
(``5_3_route.odb`` and ``5_4_eco.odb``, stages before the ECO at 47046a7,
unchanged since by content), one stage script at a time with 4 or 8
threads, and were judged in OpenROAD with the flow's SDC and the SPEF read
once for each corner.

1. The judge
============

Timed that way, full-4's final database gave the same worst figures as
``signoff run`` did, with the flow's own extraction and with sign-off's
SPEF alike (judge-full4)::

    == SS func setup -23.7 hold -52.4

so the stages can time themselves as sign-off will.

2. Causes
=========

Hold. The ECO mends hold on its extracted wires and then removes every
signal wire and routes the top again, since an incremental route of its
changed nets had failed on the tile and the top. That second route moves
hold by up to about 40 ps (eco-trial-6), so the misses that sign-off sees
exist only after it.

Setup. The three paths left in full-4 run from ``u_bank_4.data_bus_q[2]``,
under the north SRAM row, through a net of 69 loads and a ten-level carry
chain into ``u_feed_b.head_data_q``. The launch registers are clocked up to
70 ps after the head registers on the same north subtree. The head
registers' own paths onward had 778 ps to spare, and their inputs at least
11.3 ps of hold (run full-4, judge session on its final database).

3. Fixes
========

- A hold stage, ``flow/lu_engine/hold.tcl`` (``5_5_hold.odb``), after the
  ECO. It times the ECO's route on the SPEF that the ECO writes after its
  database, with SS, TT and FF loaded and scan enable free, puts a delay
  cell (``HB1xp67``, or ``BUFx2`` where setup has less than 50 ps) at each
  input within 6 ps of a hold miss (23 ps behind tile outputs), and routes
  only the nets that the cells cut, and the signal nets of the cells beside
  them. If the router still finds a pin without an access point
  (DRT-1231), that net's wire is removed and the route runs again.
- In the ECO, the head registers whose data input has less than 30 ps of
  setup slack are clocked two ``BUFx4`` later, leaf by leaf, ahead of the
  ECO's hold cells.
- The ECO's setup, slew and clock leaf repairs run in one incremental
  block, setup first.

4. Trials
=========

.. table:: Trials after run full-4

   ===============  ========  ==================================================  ==================================================================
   Run              Commit    Change                                              Result
   ===============  ========  ==================================================  ==================================================================
   judge-full4      22792d0   full-4's final database timed with the flow's own   setup -23.7 ps, hold -52.4 ps at SS with either SPEF, as sign-off
                              SPEF and with sign-off's                            gave
   eco-trial-7      22792d0   the ECO of 173a1c9 on full-4's routed database      the slew repair split 1,709 long wires with 2,909 buffers; the
                                                                                  router stopped inside the setup repair's block (GRT-0228, edge
                                                                                  usage 65535, after GRT-0304 on nets of the slew repair)
   eco-trial-8      22792d0   head register skew (15 registers on 11 leaves),     the same stop in repair_timing, after a fresh global route between
                              then a fresh global route between the slew block    the blocks
                              and the setup block
   trial-hold-1     22792d0   hold stage on full-4's ECO database: 268 cells in   the router stopped with DRT-1231 on a scan enable pin beside a
                              five passes, 432 nets routed again                  new cell (``u_feed_b.skew_data_q[6][25]/SE``)
   trial-hold-2     22792d0   the same with a retry on DRT-1231                   stopped: its script file was replaced while it ran (STA-0341)
   trial-hold-3     852abff   the same                                            first retry routed ``net4240`` again; a second pin stopped the
                                                                                  router after it (``_00523_``)
   eco-trial-9      a1f77a2   setup, slew and clock leaf repair in one block,     no stop; 907 hold cells, 152 at SRAM inputs, 2,946 slew buffers;
                              setup first (on full-4's routed database)           routed and extracted: setup -7.1 ps, hold -24.9 ps at SS,
                                                                                  -13.4 ps at TT, -17.3 ps at FF
   trial-hold-dry   2ac6fe3   hold stage with useful skew, stopped before its     3 head registers clocked later; 271 cells; before routing,
                              route (on full-4's ECO database)                    setup +1.9 ps, hold +6.4, +10.4 and +6.0 ps
   trial-hold-4     2ac6fe3   hold stage on the database of eco-trial-9           2 conversion registers clocked later, 170 cells, 2,514 nets
                                                                                  routed again, one DRT-1231 retry; extracted: setup +9.8 ps,
                                                                                  hold +8.8 ps at SS, +12.7 ps at TT, +5.8 ps at FF; the router
                                                                                  ended with 187 markers against nets it was not given
   clean-1          2ac6fe3   the 88 nets that trial-hold-4's markers name        see section 5
                              routed again
   ===============  ========  ==================================================  ==================================================================

5. Run top-final-1
==================

The database of clean-1 (full-4's stages before the ECO, eco-trial-9,
trial-hold-4 and its marker round, the scripts of 3a0ef02) went through
``final.tcl``, the GDS and the views one script at a time, and through
``signoff run`` at 3a0ef02. The router left no marker after clean-1.

.. table:: Top-final-1 at sign-off

   ======================  ==============================================
   Figure                  Value
   ======================  ==============================================
   setup WNS func          +10.5 ps SS, +132.7 ps TT, +186.9 ps FF
   setup WNS shift         +362.3 ps SS, +565.8 ps TT, +678.3 ps FF
   hold WNS (both modes)   +8.7 ps SS, +12.8 ps TT, +5.8 ps FF
   clock slew at TT        56.0 ps
   slew, capacitance       no pin over either limit
   cells placed            53,057, of which 8,583 hold cells
   verdict                 SIGNOFF FAIL, 30 passed, failed record
   ======================  ==============================================

The first whole run failed levels, since the tile had no sign-off run of
its own in that tree; after one, levels passed. The record check then
failed on power_mw alone: the ``--record`` run had written 80.196 mW on the
same database, and the next run measured 174.57 mW. The cause was not
found. Flat timing fails by 50.8 ps on scan input paths into the tiles'
chains, and the model check by 9,124 of 11,100 arcs.
