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
   =============  ==========================================  ===============  ================  ============================

Splitting wide leaf nets from 60 um took 246 buffers and widened the north
band's spread to 139 ps, so the bound is 100 um (27 buffers). The builder's
own balancing cannot be turned off (``-delay_buffer_derate 0`` left its
146 delay buffers), and without it (trial 7) the subtrees lay 420 ps apart.
The structure is deep: the registers sit about 840 ps after the trunk's
end, and the tile side needs about 560 ps of shared delay to meet them.
That clock path is uncommon between top and tile registers, and 5% OCV
counts on both sides of it.
