==============================================================
Run spare-2: spares with the new SRAM branch and band sections
==============================================================

1. Run
======

Run spare-2 took the top from full-10's placed database through the spare
stage and the later stages at 8 threads, with the flow of branch int13 at
9e9376a: the spares of run spare-1 (two inverters a group), and the
changes below. The tile is full-10's.

* The SRAM clock branch is built of cells: a ``BUFx12f`` beside each SRAM
  clock pin at the top of its channel, driven by a ``BUFx16f`` at the
  channel's foot, the feet on a binary row tree, fed from the input of
  ``clkbuf_trunk_3``, the latest trunk point that still meets the register
  target less the lead. The SRAM and register clocks now part at
  ``clkbuf_trunk_2``, not ``clkbuf_trunk_1``.
* Registers of the north band, the south band and the west strip that
  spread wider than 120 um along them are split into sections of equal
  length, each with its own region buffer and subtree, fed by arrival like
  the other branches.
* The ECO's SRAM inputs take the 12 ps hold margin of the other inputs in
  place of 29 ps.
* The A feeder's conversion gate is fed three ``BUFx4`` later instead of
  four, derived on full-10's routed database before the ECO: with 0 to 4
  buffers the setup into the conversion registers at SS is -37.5, -15.2,
  +7.4, +30.0 and +52.6 ps, and their functional hold at SS +102.4,
  +77.4, +52.1, +26.8 and +1.4 ps.
* Route sessions release the kept wires that end on a pin across a line of
  the router's first iteration (``access_line_nets``), the cause of
  full-10's DRT-1231.

2. Clock after the tree
=======================

The clock report at SS with placement parasitics is compared below.

.. table:: Clock after the tree, SS

   ==================  =========  =========  =========
   Figure              full-10    spare-1    spare-2
   ==================  =========  =========  =========
   north spread        95.3 ps    87.3 ps    40.2 ps
   west spread         46.4 ps    80.0 ps    57.2 ps
   south spread        54.7 ps    63.9 ps    34.3 ps
   channel spread      6.0 ps     27.9 ps    15.8 ps
   register mean       640.7 ps   640.9 ps   643.1 ps
   register target     634.4 ps   634.2 ps   634.8 ps
   SRAM pin spread     5.9 ps     5.9 ps     1.2 ps
   SRAM lead           142.4 ps   142.6 ps   146.8 ps
   tile pin spread     7.1 ps     6.6 ps     6.9 ps
   register slew       113.4 ps   113.1 ps   40.3 ps
   ==================  =========  =========  =========

The north band's spread sat inside the datapath gate's single north
subtree, where the tree builder hung a leaf 166 um east of its parent
behind a wire buffer (77.8 ps at SS). Without the spares, the SRAM branch
change alone raised the SRAM lead at FF from 55.5 to 79.7 ps and the worst
FF hold at SRAM inputs without cells from +2.0 to +32.1 ps, on full-10's
placement. On a detailed route of that trial without spares the SRAM
lead at SS fell to 105.3 ps, because the row tree's long nets gain about
28 ps when routed, and the north spread rose to 85.7 ps. Neither was
measured on spare-2's own route.

3. Route and ECO
================

The ECO placed 994 delay cells (SRAM inputs included), against 1,525 in
spare-1. Its worst setup after repair was +25.7 ps at SS. The hold cells
of the ECO database by cause are given below.

.. table:: Hold cells after the ECO (``5_4_eco.odb``)

   =========================  =======  =======  =======
   Cause                      full-10  spare-1  spare-2
   =========================  =======  =======  =======
   SRAM inputs                574      1,118    177
   input ports                783      673      558
   other top paths            1,277    1,207    1,966
   scan shift paths           238      295      176
   tile outputs into the top  52       50       0
   total                      2,924    3,343    2,877
   =========================  =======  =======  =======

SRAM input cells fell to a third of full-10's, but the 100 of the target
were not reached at this point, and the other top paths took about 690
more cells, mainly in front of ``u_feed_a.lane_data``, ``u_pivot.value``
and ``u_writeback.write`` registers (seen on the global route of the
trial without spares; not traced here).

4. Hold stage
=============

The hold stage did not finish. Its three sessions stopped on DRT-1231 at
``u_feed_b.skew_data_q[5][73]/SI``, ``u_feed_b.skew_data_q[5][78]/SI``
(0.5 um away) and ``u_feed_b.preload_q[56]/SE``, a slice register of the
north band on which spare-1's clean stage had also stopped once. None of
the three nets had a wire end across a route line. The route library then
listed, with a stopped pin's net, the nets of the cells within 2 um and
the nets whose M1 or M2 wires or vias cross its cell (141 and 398 nets).
The stage was run again from the ECO database by hand with make's ``-o``
for the detailed route and the ECO, whose inputs changed only by that
edit, which acts on a stopped session alone. The run was still in its clean stage when this record was written.
