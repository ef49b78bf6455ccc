=======================================
lu_tile to GDS and sign-off, tile-full
=======================================

The tile was built from synthesis to GDS and views with ``make tile-route
tile-gds tile-views THREADS=4`` and judged by ``signoff run
signoff/lu_tile.toml`` whole, in ``func`` and ``shift`` at SS, TT and FF.
Three runs decided the back end.

tile-full-1 (commit 2fa0978 with the back-end scripts not yet committed)
routed the tile on the 53.19 x 53.46 um die of tile-place-2 with 0 router
violations. Sign-off failed only on ``structure``, because ``test_mode``
is an input that the tile never reads (its clock gates take ``scan_en``)::

    FAIL  structure   unread_input: test_mode

The port stays for the plan's matched pin set and is listed under
``[[allow]]`` with that reason. tile-full-2 on the same layout gave
SIGNOFF PASS, with setup +3.4 ps (func, SS) and hold +8.6 ps (FF), both on
``rst`` paths. Its utilization was 63.5%, against the specification's 58%.
The clock tree, the 517 hold cells of the 60 ps input hold budget and the
repairs had grown the cell area by 10% after the floorplan had sized the
core at 58%.

tile-full-3 (commit 15739ca) sizes the core for that growth
(``back_end_growth`` 1.10 in flow/lu_tile/floorplan.tcl) and adds the
scripted hold ECO stage (``5_4_eco``), which puts a BUFx2 ahead of each
register input below 15 ps of FF hold and reroutes the tile. Sign-off
passed::

    SIGNOFF PASS lu_tile (26 passed)

.. table:: Tile before and after the back-end runs

   ========================  =============  =============
   Figure                    tile-full-2    tile-full-3
   ========================  =============  =============
   die (um)                  53.19 x 53.46  55.67 x 55.62
   placed cells              13,293         13,307
   utilization               63.5%          58.3%
   setup WNS, func SS        +3.4 ps        +16.0 ps
   hold WNS, FF              +8.6 ps        +14.8 ps
   TNS, every mode/corner    0              0
   clock insertion, SS mean  172 ps         173 ps
   clock skew                14.9 ps        16 ps
   router violations, DRC    0, 0           0, 0
   LVS                       clean          clean
   IR drop                   0.35%          0.39%
   SLVT share                9.6%           9.5%
   ========================  =============  =============

The worst setup path of tile-full-3 is stage 1 of the accumulate loop in
PE (0,1), from ``acc0_q[11]`` to ``add_sum_q[26]``, 40 cells deep::

    1.3389   data arrival time
    0.0148   slack (MET)

Global route of tile-full-3 has no overflow, and M6 carries no signal
wire inside the reserved bands::

    Layer   Resource   Demand   Usage (%)   Total Overflow
    M2         78471    33974      43.29%                0
    M3        105871    48865      46.16%                0
    M4         81060     7631       9.41%                0
    M5         78221     7382       9.44%                0
    M6         32642        0       0.00%                0

The two chains are 484 flops each, and ``make scan-shift`` flushes both on
the routed netlist. Flat timing with the top, and the skew across tiles,
wait for the routed top. The ECO reroutes every signal wire of the tile,
because rerouting only the changed nets failed twice in detailed routing
(361,713 markers in the first iteration, then a crash).

tile-full-4 repeated the whole run on the same layout without
--record and compared its figures with runs/signoff.csv::

    SIGNOFF PASS lu_tile: 27 passed
