==========================================
lu_engine to GDS and sign-off, engine-full
==========================================

The top was built on the routed tile of run tile-full-3 with ``make
engine-route engine-gds THREADS=8`` and ``make engine-views THREADS=4``,
and judged by ``signoff run signoff/lu_engine.toml`` whole, in ``func`` and
``shift`` at SS, TT and FF (run engine-full-1, scripts of commit e8a96e8
less the GDS merge fix). It is the first full pass of the top, and it is
not clean::

    SIGNOFF FAIL lu_engine (not signed off): 22 passed; failed: crossings,
    ir, drc, lvs, clocks, electrical, record; open: slack

1. Global route
===============

The placement of engine-place-5 overflowed by 5,590 after three global
route iterations. Lower layer reductions (M2 0.30, M3 to M5 0.20, M6 and
M7 0.10) took that to 685. The rest sat where every bank's read and write
buses cross the north band towards the west logic (``read_data``, 551
overflowed edges, and the write data of bank 0, 276). At 34 um the band
still overflowed by 545, and at 48 um by 10. The routed top has no
overflow after 4 more iterations and no router violation after detailed
routing. The SRAM row is in doc/images/lu_engine_sram_row.png and the
overflow maps in the flow's reports.

.. table:: Global route of the top

   ============================  ========  ==========
   Placement                     Overflow  Iterations
   ============================  ========  ==========
   engine-place-5, 34 um band    5,590     3
   lower reductions, 34 um band  545       3
   lower reductions, 48 um band  10        3
   engine-full-1                 0         3 + 4
   ============================  ========  ==========

2. Sign-off
===========

The failed checks fall into four classes.

Timing and clocks. The tree builder puts the top's clock gates on the same
early tree as the tile clock pins, and the branches behind two gates
arrive first. The top's registers on ``clk`` arrive from 771 to 1,214 ps
at SS (mean 942 ps, which is the tile pin arrival plus the tile's 176 ps
insertion), and the tile pins from 706 to 797 ps against the planned
20 ps. The worst setup path is an SRAM read, clocked at 1,085 ps, into
``u_feed_a.converted_q``, clocked at 680 ps::

    fail setup/func/SS: -0.33272 ns (at least 0), u_bank_1.u_sram.u_macro/rd_out[252]
      to u_feed_a.converted_q[126]/D; 234 of 20546 endpoints miss, by 29.2 ns in all
    fail hold/func/FF: -0.041339 ns (at least 0), u_writeback.write_q[150]/QN to
      u_bank_3.u_sram.u_macro/wd_in[150]; 305 of 20542 endpoints miss
    fail port_skew/func/SS/clk: 0.1752 ns (at most 0.0625), u_bank_5.address_q[2]/CLK

The same spread made repair add 8,296 hold cells, and the early stream
gates put ``st_ready`` 31 ps short at TT.

Electrical. Each SRAM clock buffer stands at its SRAM and is fed from the
net above a register leaf 90 to 135 um away, so the feeding net's slew is
514 ps at SS against 320 ps. 29 ``ring_in_data`` ports reach logic with no
buffer.

IR drop. The drop is 3.19% on VDD and 3.58% on VSS against 2.5%, worst at
the hold cells in the top row of the north band under bank 3, where the
core straps stop at the SRAM halo.

GDS. The first merge of the tile's GDS left the tile cell different from
its own layout, so lvs failed and drc counted 58,877 M1.A.1 markers in the
merged cells. The merge now maps the tile's cells by name. On that GDS,
``--only lvs,crossings`` passes (engine-lvs-1), and ``--only drc`` passes
on 279 of 1,394 windows (engine-drc-1). The crossings failed only because
no ``[[crossing]]`` was listed, and six entries with reasons now stand in
signoff/lu_engine.toml. The record check failed for want of a row of the top in
runs/signoff.csv, which ``--only placement,slack --record`` then wrote
(engine-record-1).

These checks passed: bench, coverage (100% of lines and branches), mutants
(29 of 30, 18 of 20), gatesim (24 of 24, from three random starts and all
ones on the synthesized and the final netlist), equiv, rtl, structure,
routing, grid, power (172.6 mW), placement, macros, levels and sdc.

.. table:: Sign-off slack of the top, engine-full-1

   =====  ======  ==========  ==========
   Mode   Corner  Setup WNS   Hold WNS
   =====  ======  ==========  ==========
   func   SS      -332.7 ps   -13.1 ps
   func   TT      -30.9 ps    -24.9 ps
   func   FF      +132.9 ps   -41.3 ps
   shift  SS      +467.9 ps   -13.1 ps
   shift  TT      +658.3 ps   -24.9 ps
   shift  FF      +764.1 ps   -41.3 ps
   =====  ======  ==========  ==========

3. Own checks on the routed levels
==================================

Flat timing in sta (``make own-flat-timing``, both netlists, the tile's
SPEF on each of the 16 instances) gave setup WNS -359.4 ps in ``func`` at
SS and hold WNS -41.3 ps in ``func`` at FF, close to the top's own run
because the misses are the top's. The skew script read 17.4 ps inside a
tile and 123.3 ps across tiles at SS (84.2 ps at FF), against 80 and
100 ps. The IR sum is 3.57% on VDD and 3.93% on VSS against 3%. The SLVT
share is 9.5% in the tile, 2.1% in the top and 8.1% over the engine. The
channels are 9.85 to 10.04 um, the M6 bands stay free in the tile and
carry only band wiring from the top, and the 664 slice registers are on
their slots.

4. Clock balancing trial
========================

A script that delays early leaf nets with buffers was tried on the tree of
engine-full-1, outside the flow. It brought the tile pins to 18 ps and the
registers to 115 ps of spread at SS, and repair then ended at -210 ps
(from -357 ps) but with 6,900 hold cells (from 2,391), because each leaf's
own delay chain is clock path that neighbouring registers do not share, so
5% OCV counts on both sides of every short scan path. The clock gates also
stay a subtree's delay ahead of their registers, so the ``st_ready`` gate
paths got worse. The script was not kept. The next tree must put the delay
high in the tree, shared by neighbouring leaves, drive the SRAM clocks
from the feeding end, and give the gated branches their own balanced
subtrees.
