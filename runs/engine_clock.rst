=====================================
lu_engine clock structure, clock runs
=====================================

The first full pass of the top (engine-full-1) failed its clocks, slack
and hold by one cause. The stock tree builder hung the clock gates and the
tile pins on one early macro tree, and some registers sat behind two gates
in series. The sign-off lines were::

    clocks: port register skew 175 ps at SS against 62.5 ps
            (u_bank_5.address_q[2], 270 of 797 port registers over);
            clock slew 205 ps at TT against 60 ps (g_tile_reset[3].reset_q)
    slack:  setup WNS -332.7 ps at SS in func, hold -41.3 ps at FF

The top's registers arrived from 771 to 1,214 ps at SS and the tile pins
from 706 to 797 ps (reports/4_clock.txt of that run).

1. Baseline
===========

The frozen RTL (43d9720) placed with ideal clocks, from the placement of
engine-full-1, gives setup WNS +4.9 ps and TNS 0 at SS in ``func``, and
hold -6.9 ps before repair (``make engine-ideal``, run ideal-1). No path
misses by more than 5% of the period, so every miss of engine-full-1 came
from the clock network.

2. Structure
============

The tree is built by flow/lu_engine/clock.tcl in the order below, and
specification section 6.1 gives the designed figures.

1. Every port gets a buffer (``buffer_ports``), with the case analysis on
   ``scan_en`` and ``test_mode`` lifted so that they get one too.
2. The tile and SRAM clock pins are taken off the net.
3. The free registers of each region, and each gate's registers in every
   region that holds at least 16 of them, get a buffer at their centroid.
4. The tree builder builds one subtree per region buffer and per gate and
   balances their latencies.
5. Leaf nets whose registers span more than 100 um (the column broadcast
   and tile reset registers in the channels) get one buffer for each
   30 um square of registers.
6. The builder's root wire buffers come out, and a root buffer at the
   ``clk`` pin drives a trunk of four buffers to the centre channel.
7. The H-tree to the tile pins, the register tap and the SRAM branch
   leave from the trunk's end.
8. Every region buffer and gate whose subtree is early gets delay buffers
   at its input, up to the latest subtree's mean.
9. Delay buffers after the trunk's end put the register mean at the tile
   pin mean plus the tile's insertion (middle of its view's earliest and
   latest register), and the SRAM branch at a lead of 150 ps.

3. Attempts
===========

Each attempt below ran flow/lu_engine/clock.tcl as it stood on a copy of
the placed top (runs clock-trial-1 to 8, SS, placement parasitics). Trials
1 to 3 used the frozen RTL, the rest the RTL with one gate level.

.. table:: Clock attempts, arrivals of the top's registers at SS

   =============  ==========================================  ===============  ================  ============================
   Run            Change                                      Tile pins        Registers         Outcome
   =============  ==========================================  ===============  ================  ============================
   clock-trial-1  stock builder, tiles and SRAMs off the net  380 ps, 1.0 ps   600 to 885 ps     nested gates 300 ps deep
   clock-trial-2  register tap at the trunk's end             381 ps, 1.0 ps   962 to 1,140 ps   root wire buffers by the pin
   clock-trial-3  root wire buffers removed                   381 ps, 1.0 ps   743 to 970 ps     kept
   clock-trial-4  one gate level (RTL), stock builder         381 ps, 1.0 ps   655 to 855 ps     free and datapath trees
                                                                                                 115 ps each
   clock-trial-5  region buffers, every gate split            381 ps, 1.0 ps   826 to 943 ps     subtree means 117 ps apart
   clock-trial-6  split from 16 registers, branch delays      381 ps, 1.0 ps   1,008 to 1,136    region means within 8 ps,
                                                                                                 slew 218 ps at TT
   clock-trial-7  named nets, no builder balancing            381 ps, 1.0 ps   578 to 999 ps     604 branch delays needed,
                                                                                                 not kept
   clock-trial-8  trial 6 and wide leaf nets split            381 ps, 1.0 ps   1,008 to 1,136    kept
   clock-trial-9  a buffer beside each channel register       823 ps, 1.0 ps   927 to 1,060      slew 159 ps at TT in the
                  in place of the leaf splits                                                    load stage
   clock-trial-10 leaves of 16 within 25 um on BUFx12f        823 ps, 1.0 ps   923 to 1,022      4 pins over 55 ps at TT
   clock-trial-11 leaves on BUFx16f                           823 ps, 1.0 ps   922 to 1,024      59 ps at TT at most
   clock-trial-12 leaves of 14 within 20 um                   797 ps, 1.0 ps   896 to 990        none over 55 ps, kept
   =============  ==========================================  ===============  ================  ============================

Trials 9 to 12 ran on the placement of the RTL with one gate level and the
store path change (commit 1cf7662 and its parents), and their tile pin
figures include the shared delay that meets the registers.

Splitting wide leaf nets from 60 um took 246 buffers and widened the north
band's spread to 139 ps, so the bound is 100 um (27 buffers). The builder's
own balancing cannot be turned off (``-delay_buffer_derate 0`` left its
146 delay buffers), and without it (trial 7) the subtrees lay 420 ps apart.
The structure is deep: the registers sit about 840 ps after the trunk's
end, and the tile side needs about 560 ps of shared delay to meet them.
That clock path is uncommon between top and tile registers, and 5% OCV
counts on both sides of it.

4. Repair
=========

The first repair on this tree (run engine-trial-1, commit 1cf7662) met hold
with 5,675 cells and then missed setup by 224.2 ps (TNS -45.6 ns). The
repair had put two HB4 cells on the ``st_ready`` net, ahead of the 256
store data registers, to mend hold at ``st_valid_q`` and the queue counter
at FF::

    u_stream.queue_count_q[2]/D   669.3  647.4  -22.0 (VIOLATED)   FF, scan enable free
    st_ready (in) -> hold15831 (HB4xp67) ... -> u_stream.st_data_q[130]/D   -221.0 ps at SS

A port path starts from an ideal edge at the mean arrival, so the whole
insertion of its capture register (about 600 ps at FF) is uncommon clock,
and 5% OCV on each side asks for about 60 ps of hold on every input. The
repair now puts the hold cells for input ports at the failing register's
input. On the same tree that gave setup -49.4 ps and TNS -0.45 ns after
repair, with 2,372 cells at port registers and 5,066 elsewhere (run
repair-trial-1).

.. table:: Repair on the tree of 1cf7662, SS, placement parasitics

   ===============  ===========  ==========  ==========  ==========
   Run              Setup WNS    Setup TNS   Hold WNS    Hold cells
   ===============  ===========  ==========  ==========  ==========
   engine-trial-1   -224.2 ps    -45.6 ns    +10.0 ps    5,675
   repair-trial-1   -49.4 ps     -0.45 ns    +10.0 ps    7,438
   ===============  ===========  ==========  ==========  ==========

Of the 5,675 hold cells of engine-trial-1, 3,849 are on scan shift paths
(QN to SI with no logic between registers of different branches), 162 on
tile outputs into the top, none on the SRAM inputs and 1,664 on other top
paths (reports/4_3_repair_hold_cells.txt).
