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
edit, which acts on a stopped session alone. The third session
passed with 0 router markers, and the sink stage (four buffers beside far
spare flops of groups ``w03``, ``w06`` and ``n01``, 46 nets routed again)
and the clean stage each passed in one session. Stage times: hold 1,052 s
(last session), sinks 887 s, clean 988 s, final 191 s.

5. Results
==========

Hold cells by cause in the final database are given below.

.. table:: Hold cells by cause, final database

   =========================  =======  =======  =======
   Cause                      full-10  spare-1  spare-2
   =========================  =======  =======  =======
   SRAM inputs                576      1,118    179
   input ports                786      673      558
   other top paths            1,376    1,394    1,980
   scan shift paths           261      314      180
   tile outputs into the top  52       50       0
   total                      3,051    3,549    2,897
   =========================  =======  =======  =======

``signoff run signoff/lu_engine.toml --only logic,layout,timing --out
build/signoff/spare2_trial`` passed every check it ran (19 passed, frozen
and antenna not applicable), with full-10's tile run in the work tree so
that the power figure counts the tiles as a full run does.

.. table:: Sign-off groups on the final database

   ========================  ==================  ==================  ==================
   Figure                    full-10             spare-1             spare-2
   ========================  ==================  ==================  ==================
   setup, func SS, TT, FF    +33.6, +215.4,      +27.9, +183.2,      +5.1, +243.9,
                             +309.2 ps           +266.7 ps           +310.5 ps
   hold, func SS, TT, FF     +7.8, +15.6, +7.1   +8.2, +13.2, +6.8   +23.5, +15.3,
                             ps                  ps                  +7.0 ps
   port skew                 35.9 ps             42.7 ps             40.2 ps
   clock slew                34.1 ps             35.9 ps             29.1 ps
   IR drop, top              1.647%              1.614%              1.692%
   power, workload, TT       174.14 mW           not comparable      174.83 mW
   clock network power       5.13 mW             not comparable      5.70 mW
   placed cells              47,713              49,123              48,991
   cell area                 7,127.2 um2         7,278.8 um2         7,312.4 um2
   ========================  ==================  ==================  ==================

The worst setup path at SS runs from ``u_bank_0.data_bus_q[1]`` to
``u_feed_b.head_data_q[0][63]``, the SRAM read path into the B feeder's
head registers that also set full-10's figure; its margin fell from
33.6 ps to 5.1 ps with the band sections, which move the bank and head
registers' arrivals. Power rose by 0.69 mW, 0.57 mW of it in the clock
network, where the SRAM branch's cells and the sections' root buffers add
load. Three targets of the release are therefore missed on this trial:
SRAM input cells (179 against 100), total power (174.83 against
174.14 mW) and the setup margin, which still meets but has shrunk. None of
them has been worked on since. DRC, LVS, the bench groups, the project's
own checks and the rehearsal on this base were not run.
