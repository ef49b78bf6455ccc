=======================================
Run eco-1: collision_flag on a stand-in
=======================================

1. Base
=======

The trial top with spare cells had no routed stage in time, so the change
``eco/collision_flag`` was taken through the flow on two other bases. The
first is the trial's placed stage ``3_4_spares.odb`` (copied at 21:12), with
``ECO_TRIAL=1``, which splices and judges hold but routes nothing. The
second is a stand-in: the base of record (release 1.2, run full-10,
``signoff/base_of_record.txt``) with the 52 cells of groups ``w05`` and
``w06`` of the trial's ``reports/spares.txt`` put in place of fill cells
beside their places, tied as the spare stage ties them, and with its own
copy of the release's SPEF. The stand-in's spare scan flops are on no
chain, and its seven new nets (ties and three clock leaves) were listed
for routing with the change. The stand-in script is not part of the flow.

2. Change
=========

The cone (``eco/collision_flag/cone.sv``) maps onto 20 cells. The plan
took groups ``w05`` and ``w06`` on both bases, with 624.8 um of wire from
the group centres to the splice points on the stand-in. Three of the
cone's eight inverters went onto ``NOR2xp33`` and one onto ``NAND2xp5``
with joined inputs, since the two groups hold four ``INVx1``.

.. table:: Cells of the change

   ==================  ====  =====  ====================================
   Cell                Cone  Used   Work
   ==================  ====  =====  ====================================
   SDFHx1              1     1      ``collided_q`` on ``clk``
   DFFASRHQNx1         2     2      ``u_sync_collided`` on ``ring_clk``
   INVx1               8     4
   NOR2xp33            3     6      three as inverters
   NAND2xp5            3     4      one as an inverter
   AOI21xp5            2     2
   OAI21xp5            1     1
   HB1xp67, HB4xp67    0     0      no hold cell was needed
   ==================  ====  =====  ====================================

On the placed stage, with ideal clocks and placement estimates, one
``HB4xp67`` went in front of ``u_ring.out_data_q[1]/D`` (4.9 ps of hold).
On the stand-in, with the release's tree, no input missed 10 ps.

3. Results
==========

The results on the stand-in are given below (``build/eco/collision_flag``,
4 threads). Setup is in ``func``; hold is with ``scan_en`` free, so the
base's shift paths set it.

.. table:: Stand-in before and after the change

   ===============================  ===================  ====================================
   Figure                           Base                 Change
   ===============================  ===================  ====================================
   setup WNS, SS and FF             +33.6 and +326.1 ps  +33.6 and +326.1 ps
   hold WNS, SS and FF              +3.2 and +0.3 ps     +3.2 and +0.3 ps
   ``collided_q`` D                 n/a                  setup +717.3 ps, hold +46.4 ps
   ``u_sync_collided`` second D     n/a                  setup +9,727.2 ps, hold +64.2 ps
   ``u_ring.out_data_q[1]`` D       setup +4,518.0 ps    setup +4,517.3 ps, hold +37.3 ps
   nets routed again                n/a                  35 of the change, 7 of the stand-in
   router markers                   n/a                  25, 1 and 0 in three iterations
   run time and peak memory         n/a                  1,551 s and 14.1 GB
   ===============================  ===================  ====================================

Lines from the layout step's log::

    eco collision_flag: _53396_/B2 moves from _01166_ to collision_flag_slot_data_1_out_n
    eco collision_flag: 20 spares used, 35 nets touched
    eco collision_flag: 0 hold spares
    eco collision_flag: 0 router markers
    eco collision_flag: final SS setup 33.6 hold 3.2
    eco collision_flag: final FF setup 326.1 hold 0.3

4. Checks
=========

On the placed stage, sign-off's ``equiv`` and ``crossings`` passed (6 of 6
and 10 of 10 items). The whole ``signoff run
signoff/eco_collision_flag.toml -D base=build/eco/standin`` on the
stand-in gave SIGNOFF FAIL: 25 groups passed and five failed, none of
them a group that judges the change's logic or timing (about 30 minutes
beside three other routes). The main groups are given below.

.. table:: Sign-off of the change on the stand-in

   ===========  ====================================================================
   Group        Result
   ===========  ====================================================================
   frozen       pass, 5 of 5: 0 cells added, removed, moved or resized,
                38 nets rerouted
   equiv, rtl   pass, 6 of 6 each
   crossings    pass, 10 of 10, with the new synchroniser entry
   slack        pass, 42 of 42: setup +33.6 ps SS, +308.4 ps FF (func); hold
                +7.8 ps SS, +7.1 ps FF, as in full-10
   bench        pass, 16 of 16, on the released bench
   drc          pass, 3 of 3
   routing      fail, 1 of 51,819 signal nets open: ``spare_w06_tie_hi``
   parasitics   fail at SS, TT and FF on the same net
   lvs          fail, 5 of 7: the same open, and 8 n-wells without a tap
   levels       fail: no run of the tile's own judged its GDS in this build
   record       error: ``runs/signoff.csv`` has no row for
                ``eco_collision_flag``, and a stand-in's figures are not
                recorded
   ===========  ====================================================================

``make eco-scan`` shifted all 11 chains of the change's routed netlist
(chains 8 to 10 of 3,935, 3,935 and 137 flops against the release's chain
report) and failed only on the stand-in's eight spare scan flops, which
are on no chain. ``make eco-resets`` passed on the patched RTL: XCHECK PASS
(691 ``clk`` and 86 ``ring_clk`` cycles) and RESET_SYNC PASS (800 trials
over 20 seeds). The released bench passed 16 of 16 items on the patched
copy, since ``eco/collision_flag/tb.patch`` is not written yet.

5. Causes and fixes
===================

The open net ``spare_w06_tie_hi`` is a stand-in net that had never been
routed and that the change did not edit. It was listed for routing, but
the global router gave it no guides, and a later trial in which it was
taken off one pin and put back got none either (``getGuides`` 0, against
10 for an edited net of the release). Every net of a routed base has
wires, and the nets that lose them are routed again, as the stand-in's
three clock leaves were. The eight n-wells without a tap lie where the
stand-in took fill out and did not fill the rows again. Neither can occur
on the trial base, whose spares are placed, tied and routed by the flow.

Not run: the change on the trial base, which was still being routed, and
the bench patch of the change.
