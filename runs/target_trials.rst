====================================================================
Trials on the missed targets of run spare-2: power and SRAM input hold
====================================================================

Run spare-2 missed two of the issue's targets for the release base with
spares: 179 SRAM input hold cells against at most 100, and 174.83 mW of
total power at the workload's activity against at most 174.14 mW
(full-10). Each is traced to its cause below, and the changes tried
against it are listed with the figures that judged them.

Every trial took full-10's placed database (``3_place.odb``) with the flow
of commit fe39b84 (release 1.3's candidate, four inverters a spare group)
and one change to ``flow/lu_engine/clock.tcl``, in a work tree of its own,
at 2 or 4 threads. A change to the tree is judged after the tree by the
clock report (``reports/4_clock_SS.txt``, placement parasitics) and by
``flow/lu_engine/clock_power.tcl`` (``reports/4_clock_power.txt``, commit
feaf5ad): the power at TT of the cells whose names begin ``clk`` and of
the spares, with placement parasitics and an input activity of 0.1. That
report is a comparison between trials, not sign-off's figure. SRAM input
hold is judged on an extraction of the detailed route before the ECO by
``flow/lu_engine/sram_hold.tcl`` (``reports/5_3_sram_hold_FF.txt``),
because global-route parasitics do not show it (section 2.1).

1. Power
========

1.1 Cause
---------

Sign-off's power tables of full-10 and spare-2 (``power/instances.tsv``,
workload activity, TT) were summed by the groups of ``clock_power.tcl``:

.. table:: Clock and spare cells at sign-off, mW

   ===========================  =================  =================
   Group                        full-10            spare-2
   ===========================  =================  =================
   clock cells (``clk*``)       1,311 cells, 4.804  1,639 cells, 5.083
   tree builder's dummy loads   242, 0.050          503, 0.202
   SRAM branch                  11, 0.228           23, 0.312
   spare cells                  0                   812, 0.149
   sum                          5.081               5.747
   all cells of the top         31.768              32.456
   ===========================  =================  =================

Of spare-2's 0.69 mW over full-10, 0.67 mW lie in these groups: the
spares themselves 0.15 mW (their flops' clock pins), the tree builder's
dummy loads 0.15 mW more, the SRAM branch of cells 0.08 mW more, and the
other clock cells 0.28 mW more. The band sections of spare-2 give each
section a subtree of its own, and the tree builder balances the levels of
each subtree with dummy loads (``clkload`` cells, 503 against 242) that
load their parents too.

1.2 Changes after the tree
--------------------------

.. table:: Power trials after the tree (4_clock_power.txt in mW; spreads, SRAM lead and worst register clock slew from 4_clock_SS.txt in ps)

   =======  ==========================================  ======  =====  =====  =====  =====  =====
   Trial    Change                                      power   north  west   south  lead   slew
   =======  ==========================================  ======  =====  =====  =====  =====  =====
   full-10  release 1.2, no spares                      8.607   95.3   46.4   54.7   142.4  113.4
   spare-2  spares, sections, SRAM branch of cells      9.680   40.2   57.2   34.3   146.8  40.3
   p1       no dummy loads (``-dont_use_dummy_load``)   8.978   39.7   49.9   33.2   146.2  40.3
   p2       p1, and no sections in the south band       8.647   40.1   30.9   59.2   145.9  113.1
   p3       p2, and ``BUFx12f`` leaf buffers            8.212   33.1   44.6   59.0   145.1  117.0
   p4       p1, and ``BUFx12f`` leaf buffers            8.765   39.0   49.2   26.6   145.1  40.3
   p5       p4, and no ``BUFx12`` in the builder's      8.317   62.2   77.2   20.3   148.2  40.3
            level buffers
   p6       p4, and leaf clusters of 20 sinks (14)      8.467   37.7   44.5   21.9   144.0  40.3
   p7       p4, and sections of 160 um (120)            8.782   55.1   36.4   31.9   148.6  40.3
   p8       p4, and leaf clusters of 28 sinks           8.336   39.8   49.2   26.6   146.2  40.3
   =======  ==========================================  ======  =====  =====  =====  =====  =====

Full-10's and spare-2's rows are the same reports on their own
``4_3_repair.odb`` and ``4_1_cts.odb``. Full-10's slow edge after the
tree was mended by later stages (34.1 ps at TT at sign-off). P2 and p3
leave the south band's stream queue gates on one subtree each, whose far
registers see a slew of 113 to 117 ps at SS (108 to 111 ps at TT, limit
60 ps at sign-off): rejected. P5
spreads the north band over 62.2 ps (plan 60 ps) and the west strip over
77.2 ps: rejected. P7 gains nothing. P1, p4, p6 and p8 keep every spread
within the plan and the worst slew at 40.3 ps at SS (33.1 ps at TT).

Between full-10 and spare-2 this report rose by 1.07 mW where sign-off's
sum of the same groups rose by 0.67 mW, about 0.6 of it.

1.3 Full trials
---------------

P4 was taken on to the final database at 4 threads and low priority
beside the release run (trial p4), and sign-off's power check ran on it
alone (``signoff run signoff/lu_engine.toml --only power``): 174.28 mW
at the workload's activity, against spare-2's 174.83 mW and the target
of 174.14 mW, with 5.16 mW in the clock network (spare-2: 5.70 mW). By
the groups above: clock cells 1,643 and 4.746 mW, no dummy loads, SRAM
branch 0.312 mW, spares 880 cells and 0.149 mW. Its final database holds
2,935 hold cells (6 at SRAM inputs, 564 behind input ports, 2,172 on
other top paths, 193 on scan shift paths). Its setup, hold and the other
sign-off checks were not run.

P8 (clusters of 28) was started on the same way from its tree and
stopped after its detailed route to free the machine for the release's
sign-off; its sign-off power is not measured. Scaled by the 0.6 of
section 1.2 its 0.43 mW less than p4 in the report would be about 0.26 mW
less at sign-off, which is an estimate, not a measurement.

2. SRAM input hold
==================

2.1 Cause
---------

Spare-2's final database holds 179 SRAM input hold cells: 169 on write
data (97 of the 2,048 ``wd_in`` pins), 8 on addresses, one on a chip
select and one on a write enable; 177 of them were put in by the ECO, two
by the global route stage. By bank, 87 lie in front of ``u_bank_3`` and
78 in front of ``u_bank_4``, the two banks in the middle of the row.

``sram_hold.tcl`` on spare-2's routed database before the ECO
(``5_3_route.odb``, FF) finds 90 write data pins below the ECO's margin
of 12 ps and 24 below 0, all but one in banks 3 and 4, with the worst
-16.4 ps at ``u_bank_3.u_sram.u_macro/wd_in[22]``. Every one is
launched by a register of ``u_writeback.write_q``, whose data reach the
SRAM through one inverter (71.6 ps from the clock pin at FF), against
the SRAM's hold check of 55 ps (50 ps derated by 10%) and 8 ps of
uncertainty. The write registers' clock comes from an H-tree tap
through the write gate's feed, chain and subtree (319.2 ps, early, at
FF); the SRAM's from the input of ``clkbuf_trunk_3`` through the SRAM
feed, root, three row nodes and the buffer at the top of the pin channel
(353.2 ps, late). The two part at ``clkbuf_trunk_2``, so the 5% early
and late derates of the SDC act on about 255 and 290 ps of separate clock
path, some 27 ps, of which reconvergence gives back 8.9 ps.

With global-route parasitics on a global route of the same repaired
database the same pin has +14.2 ps at FF: the register clock arrives at
364.8 ps and the SRAM clock at 368.5 ps. The extraction of the detailed
route brings the register path 45.6 ps earlier but the SRAM path only
15.3 ps: the stage from the channel's foot to the buffer at the top of
the pin channel (``clkbuf_sram_4``) takes 44.1 ps on the extraction and
33.9 ps on the global route. The misses are therefore judged on the
extraction of a detailed route, about an hour and a quarter a trial at
two threads.

2.2 Changes
-----------

Three changes were tried, each at its cause: the SRAM branch's long
wires, and the short common path of the SRAM clock and the write
registers' clock.

A1 (trial c1, with p4's tree): repeaters every 40 um along the SRAM
branch, up each pin channel and along the row's levels (24 ``BUFx16f``),
so that the branch lies in cells that scale between corners as the
register branches' do; the SRAM feed may also come from the input of
``clkbuf_trunk_1``. The branch grew by 78 ps at SS, so that even from
``clkbuf_trunk_1`` it arrived 65 ps behind the target less the lead, and
the flow made up the shortfall with six tile delay buffers instead of
three: the register target moved from 634.9 to 712.8 ps, with the SRAM
lead at 147.0 ps. After the detailed route (4,716 s at 2 threads),
``sram_hold.tcl`` at FF finds 14 SRAM input pins below 12 ps (9 write
data, 3 addresses, a write enable and a chip select) and one below 0
(``u_bank_4.u_sram.u_macro/wd_in[12]``, -0.0 ps), against spare-2's 96
and 24. But the later register clock cost hold elsewhere: the global
route stage put in 725 delay cells against p4's 528, and its setup slack
fell from +26.4 to +20.8 ps. The change meets the SRAM count and loses
more cells than it saves, so it is not taken.

A2 (trial s4, with p4's tree): repeaters up the pin channels only, the
stage that the extraction slows. Fed from the same tap, the SRAM pins came
33 ps later at SS (500.5 against 467.4 ps), 21 ps behind the target less
the lead; one tile delay buffer more was added, and the SRAM lead came out at 165.6 ps at
SS, outside the 140 to 150 ps of the target, with the register target at
661.2 ps. Rejected after the tree; its route was stopped.

A3 (trial a3, with p4's tree): the write gate ``u_writeback.u_gate_write``
is fed from the SRAM feed's end, just ahead of the SRAM root's chain,
instead of from an H-tree tap, with a chain of seven ``BUFx4``. The SRAM
and the write registers then share the trunk, the SRAM feed and its
tap, and their separate paths shrink to the SRAM root's chain, root and
row, and the write gate's chain and subtree. After the tree: register
target 634.9 ps, SRAM lead 144.0 ps, north spread 38.7 ps. The global
route stage put in 517 delay cells (p4: 528), with setup +26.8 ps.
After the detailed route (2 threads) ``sram_hold.tcl`` at FF finds no
write data pin below 12 ps and 4 SRAM input pins below 12 ps in all
(3 addresses, a chip select), none below 0. But the write registers'
own data inputs now miss: counted on the same extraction
(``u_writeback.write_q*/D``, FF), 181 of 256 pins lie below 12 ps and 41
below 0, against none below 12 ps in spare-2 and 17 (none below 0) in
p4. Their data come from ``u_writeback.spine_north_q``, clocked from the
H-tree, so the derates that A3 took off the SRAM side now act between
those registers and the write registers. Rejected.

The count of the write registers' data inputs was made with a scratch
script on the extraction (the same extraction, then ``write_spef`` and
``read_spef`` as ``sram_hold.tcl`` does, and ``slack_min`` of each pin);
it is not committed. A first count straight after ``extract_parasitics``
timed the nets without their parasitics (this OpenROAD build, as
flow/lib/timing_view.tcl notes) and was discarded.

p4 alone (no SRAM change): ``sram_hold.tcl`` at FF finds 5 SRAM input
pins below 12 ps (4 write data, one write enable) and none below 0, and
17 of the write registers' data inputs below 12 ps, none below 0. After
p4's ECO the hold report counts 5 SRAM input hold cells against
spare-2's 177 after its ECO, and 2,875 hold cells in all against 2,877:

.. table:: Hold cells after the ECO (hold_report.tcl on 5_4_eco.odb)

   ===========================  =======  =====
   Cause                        spare-2  p4
   ===========================  =======  =====
   SRAM inputs                  177      5
   input ports                  558      564
   other top paths              1,966    2,115
   scan shift paths             176      191
   total                        2,877    2,875
   ===========================  =======  =====

The gain is not a designed one. On p4's worst write data path (to
``u_bank_3.u_sram.u_macro/wd_in[37]``) the write gate's chain holds two
``BUFx4`` where spare-2's held one, because the level balance at SS and FF
(clock.tcl's level passes) kept two where spare-2's went back from two to
one (spare-2's subtree: 155.2 ps of insertion; p4's, without dummy loads,
151.7 ps), so the write registers come
18.3 ps later at FF (337.5 against 319.2 ps); and the stage into the
buffer at the top of bank 3's pin channel took 34.2 ps against 44.1 ps,
on a different route. The misses moved to the write registers' own data
inputs and other top paths (149 cells more), so the total is unchanged.
A balance that a new placement can undo is no fix of the cause; the
designed fixes (A1, A3) each moved the misses elsewhere.

3. Status
=========

Release 1.3 (run full-11) was started from fe39b84 before these trials
and keeps spare-2's tree, so neither change is in it.

* Power: p4 comes to 174.28 mW, 0.14 mW above the target. The spares'
  own cells take 0.149 mW of it, and p4's clock network (5.16 mW) is
  0.03 mW above full-10's. P6 and p8 are lower in the report and keep
  the spreads, but were not taken to sign-off. The target stays open in
  signoff/pending with p4's figure.
* SRAM input hold: the designed changes A1 and A3 clear the SRAM inputs
  and move the misses to other paths (A1: 197 more delay cells at global
  route; A3: 181 write register inputs below 12 ps). A2 misses the SRAM
  lead. P4 meets the count (6 SRAM input hold cells at the end, 2,935 in
  all) by a balance of the write gate's chain that no rule of the flow
  holds. The write registers sit between two short paths, from the spine
  registers and into the SRAMs, and their clock parts early from the
  clock of one side or the other (at ``clkbuf_trunk_2`` from the SRAMs'
  in spare-2, with about 255 and 290 ps of separate path at FF); the
  cells that one side loses the other gains. The target stays open in signoff/pending with full-11's
  figure and this cause.
