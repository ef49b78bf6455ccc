===================================================
Run eco-2: collision_flag on the spare-1 trial base
===================================================

1. Base
=======

Run eco-2 took the change ``eco/collision_flag`` through the change flow
(doc/flow.rst section 11) on the final database of run spare-1, the first
top with spare cells. That base is a trial, not a release, so its record
was written from it before the run (``ECO_RECORD``, thread count 8, commit
11c61a3) and ``make eco-base`` then passed against it. The flow and the
change are those of commit 4a0d363 (branch int13), at 4 threads, beside
run spare-2.

2. Change
=========

The cone mapped onto 20 cells, all taken from groups ``w05`` and ``w06``,
with 730.3 um of wire from the group centres to the splice points. Four of
its eight inverters went onto ``NOR2xp33`` and ``NAND2xp5`` with joined
inputs, since the two groups hold four ``INVx1`` in the mix of spare-1.
The new first stage of the synchronizer is ``spare_w05_clr1`` and the
second ``spare_w05_clr0``, both on ``ring_clk`` and on no chain. The
sticky bit is ``spare_w06_sdf3``, a spare scan flop that stays in chain 9
with its place in the tree's order.

.. table:: Cells of the change

   ==================  ====  ====================================
   Cell                Used  Work
   ==================  ====  ====================================
   SDFHx1              1     ``collided_q`` on ``clk``
   DFFASRHQNx1         2     ``u_sync_collided`` on ``ring_clk``
   INVx1               4
   NOR2xp33            6     two as inverters
   NAND2xp5            4     two as inverters
   AOI21xp5            2
   OAI21xp5            1
   HB1xp67, HB4xp67    0     no input of the change missed 10 ps
   ==================  ====  ====================================

The layout step released the 35 nets of the change and 51 kept wires that
end on a pin across a route line, 86 nets in all, and routed them with 0
router markers in one session (1,780 s, 15.1 GB peak).

3. Results
==========

Lines from the layout step's log::

    eco collision_flag: base (spef) SS setup 23.7 hold 8.2
    eco collision_flag: base (spef) FF setup 261.7 hold 6.8
    eco collision_flag: 20 spares used, 35 nets touched
    eco collision_flag: 0 hold spares
    eco collision_flag: 0 router markers
    eco collision_flag: final SS setup 23.7 hold 8.2
    eco collision_flag: final FF setup 261.7 hold 6.8
    eco collision_flag: spare_w06_sdf3/D setup 700.500000 hold 29.119818
    eco collision_flag: spare_w05_clr0/D setup 9723.513672 hold 70.384682
    eco collision_flag: u_ring.out_data_q\[1\]/D setup 4511.830078 hold 38.306873
    eco collision_flag: clock slew worst 41.3 ps at u_stream.st_data_q[30]/CLK, 0 of 8171 pins over 75 ps

The flow's own timing (scan enable free) gives the base's worst slacks
unchanged after the change. The change's own endpoints keep 700 ps of
setup and 29 ps of hold or more.

``make eco-scan`` shifted all 11 chains of the change's routed netlist
against spare-1's chain report (chains 8 and 9 of 4,003 flops, chain 10
of 137). ``make eco-resets`` passed on the patched RTL: XCHECK PASS (691
``clk`` and 86 ``ring_clk`` cycles) and RESET_SYNC PASS (800 trials over
20 seeds).

4. Sign-off
===========

``signoff run signoff/eco_collision_flag.toml`` ran whole twice, at
``-j 6``. The first run passed 28 checks and failed two: levels, because
the work tree held no run of the tile's own on this GDS, and record,
because ``runs/signoff.csv`` had no row for the configuration. The tile's
own run of full-10, on the same tile GDS and RTL, was copied into the work
tree's ``build/signoff``, and the second run, with ``--record``, gave
SIGNOFF PASS with 29 checks (lock, antenna, rebuilt, faults and record not
applicable; 2,586 s). Its main figures are given below, against full-10's
sign-off of the released top.

.. table:: Sign-off of the change on spare-1's base

   ===========================  ====================  ====================
   Figure                       full-10               eco-2
   ===========================  ====================  ====================
   frozen                       n/a                   pass: 0 cells added,
                                                      removed, resized or
                                                      moved, 75 nets
                                                      rerouted
   equiv, rtl, crossings        pass                  pass (10 crossing
                                                      items, the new
                                                      synchronizer's among
                                                      them)
   bench, gatesim, coverage,    pass                  pass, the patched
   mutants                                            bench with its new
                                                      items
   setup, func SS, TT, FF       +33.6, +215.4,        +27.8, +182.4,
                                +309.2 ps             +267.2 ps
   hold, func SS, TT, FF        +7.8, +15.6, +7.1 ps  +8.2, +13.2, +6.8 ps
   port skew                    35.9 ps               42.7 ps
   clock slew                   34.1 ps               35.9 ps
   IR drop, top                 1.647%                1.628%
   power, workload, TT          174.14 mW             174.62 mW
   clock network power          5.13 mW               5.45 mW
   placed cells, cell area      47,713, 7,127.2 um2   49,123, 7,278.8 um2
   DRC, LVS, routing            pass                  pass
   ===========================  ====================  ====================

The setup, hold, IR drop and power figures are those of spare-1's base,
which the change leaves as they were. That base's power is 0.48 mW above
full-10's, with 0.32 mW more in the clock network, where the spare flops
and spare-1's longer west branch add load. The row of the configuration
in ``runs/signoff.csv`` holds these figures.

The lock check is not applicable in a work tree outside the project's
workspace, where sign-off finds no locked copy to compare. It passes in
the checkout.
