========================================================
Twine-LU panel factorization engine: implementation flow
========================================================

1. Flow
=======

Each level is built by the same sequence of stages, written as plain
OpenROAD and Yosys scripts under ``flow/`` and driven by ``make``. The tile
``lu_tile`` is built first. The top ``lu_engine`` places it as a macro from
the tile's abstract and times it by the tile's Liberty model. Every stage
reads the database of the stage before it and writes its own into
``build/BLOCK/``, with its log in ``build/BLOCK/logs/``.

The stages and their databases are listed below.

.. table:: Stages

   ====================  ===============================  ==========================================
   Stage                 Script                           Output
   ====================  ===============================  ==========================================
   synthesis             ``flow/synth.tcl``               ``1_synth.v``
   scan swap             ``flow/lib/scan.tcl``            ``2_1_scan.odb``
   floorplan             ``flow/BLOCK/floorplan.tcl``     ``2_2_floorplan.odb``
   pins                  ``flow/BLOCK/pins.tcl``          ``2_3_pins.odb``
   power grid            ``flow/BLOCK/pdn.tcl``           ``2_4_pdn.odb``
   slices (tile)         ``flow/lu_tile/slices.tcl``      ``3_1_slices.odb``, ``slice_plan.csv``
   global placement      ``flow/lib/global_place.tcl``    ``3_2_global_place.odb``
   electrical repair     ``flow/lib/resize.tcl``          ``3_3_resize.odb``
   detailed placement    ``flow/lib/detail_place.tcl``    ``3_place.odb``
   placement report      ``flow/lib/report.tcl``          ``reports/3_place_*``
   layout picture        ``flow/lib/image.tcl``           ``reports/3_place.png``
   abstract (tile)       ``flow/lu_tile/abstract.tcl``    ``abstract.lef``, ``abstract.lib``
   scan chains           ``flow/lib/scan_stitch.tcl``     ``4_1_scan_chains.odb``,
                                                          ``reports/scan_chains.txt``
   clock tree, repair    ``flow/lib/clock_tree.tcl``      ``4_2_cts.odb``, ``reports/4_cts_clock.txt``
   global route, repair  ``flow/lib/global_route.tcl``    ``5_1_global_route.odb``,
                                                          ``reports/5_1_congestion.txt``
   fill                  ``flow/lib/fill.tcl``            ``5_2_fill.odb``
   detailed route        ``flow/lib/detail_route.tcl``    ``5_3_route.odb``,
                                                          ``reports/5_3_route_drc.rpt``
   timing ECO            ``flow/lib/eco_timing.tcl``      ``5_4_eco.odb``, ``reports/5_4_eco_drc.rpt``
   final database        ``flow/lib/final.tcl``           ``6_final.odb``, ``6_final.def``,
                                                          ``6_final.v``
   routed picture        ``flow/lib/route_image.tcl``     ``reports/6_final_route.png``
   GDS                   KLayout ``def2stream.py``        ``6_final.gds``
   tile abstract         ``flow/lu_tile/abstract.tcl``    ``6_final.lef``
   tile timing views     ``flow/lib/timing_view.tcl``     ``views/lu_tile_CORNER.lib``, ``.spef``,
                                                          ``reports/6_final_CORNER_timing.txt``
   ====================  ===============================  ==========================================

The targets are ``make tile-place``, ``make tile-abstract``, ``make
tile-route``, ``make tile-gds``, ``make tile-views`` and ``make
engine-place``, with ``-synth`` and ``-floorplan`` for the earlier stages.
A stage is run again only when the content of one of its inputs changes:
``scripts/stamp.py`` keeps a SHA-256 digest of the inputs and the command
beside each output, so a touched file with unchanged content costs nothing.
OpenROAD runs with ``THREADS`` threads (4 unless given to ``make``), and the
thread count is left out of the digest.

2. Synthesis
============

Yosys reads the RTL with ``read_slang`` and maps it to the SS Liberty
views. LVT is the base flavour and gives the flops and tie cells, and SLVT
cells may join the combinational mapping. The kit's weak ``xp`` cells, the
scan flops, ``DFFHQx4`` and the negative-edge flops are not used, so every
flop lands on ``DFFHQN``. The kit's ICG cells instantiated by
``lu_clock_gate`` are kept as they are. Registers are named after the RTL
signals that they drive.

Each ``lu_pe`` keeps its own hierarchy in the tile, so that ABC maps one
processing element at a time. The top is synthesized flat, with
``lu_tile`` read as a black box.

ABC maps for a delay target of 1,000 ps. A cycle at SS leaves about
1,070 ps of logic after clock to output, setup, 38 ps of uncertainty and
5% OCV, and the remaining 70 ps are kept for wires. In a trial synthesis
of the tile at the stock target of the full period, the accumulate loop
missed by 5 ps before placement. At 1,000 ps it had 88 ps to spare for the
same area, and the SLVT share rose from 12% to 14% of the cells.

Repairs after synthesis use LVT cells only, so the SLVT share never rises
above the one that synthesis leaves.

3. Scan swap
============

``flow/lib/scan_swap.tcl`` replaces each ``DFFHQNxN`` by the ``SDFHxN`` of
the same drive and flavour on the same nets, with ``SE`` on ``scan_en``.
``SI`` is tied low by one ``TIELOx1`` for each register word until the
chains are stitched. The first stage of every synchroniser (``stage_q[0]``
inside an instance whose name holds ``sync``) stays a plain flop. Flops with
an asynchronous clear have no scan twin and stay as they are. The script
stops if a clock gate has its ``SE`` on anything but ``scan_en``.

The swap comes before the floorplan, so the die is sized from the scan
netlist and no cell changes once the power grid is built.

4. Tile floorplan
=================

4.1 Die
-------

The core is square and holds 58% of its area in cells, counted from the
scan netlist before taps and repairs. It is rounded to an even number of
rows and whole sites, with a margin of 1.08 um (four rows) to the die.
Taps (``TAPCELL_ASAP7_75t_L``) stand 25 um apart in alternate rows with an
endcap at each row end, which keeps every cell well inside the kit's 30 um
from a tap.

4.2 Pins
--------

Every pin is placed by script, in bit order, with each output level with
its matching input on the opposite edge. The pin plan is given below.

.. table:: Tile pins

   ======================================  =====  =====  ================================
   Ports                                   Edge   Layer  Order
   ======================================  =====  =====  ================================
   ``a_in_data``, ``a_in_tag``             west   M4     PE row 0 in the north half, row
                                                         1 in the south half, one pin a
                                                         cell row, bits running south
   ``a_out_data``, ``a_out_tag``           east   M4     level with the west pins
   ``b_in_data``, ``b_in_tag``,            north  M5     PE column 0 in the west part,
   ``d_in_data``                                         column 1 in the east part, B lane
                                                         then drain lane, bits running east
   ``b_out_data``, ``b_out_tag``,          south  M5     under the north pins
   ``d_out_data``
   ``scan_in``, ``col_ctrl``, ``rst``,     north  M5     middle of the edge
   ``clk``, ``scan_en``, ``test_mode``
   ``scan_out``                            south  M5     under ``scan_in``
   ======================================  =====  =====  ================================

The lane pitch on the north and south edges is a 1.35 um scan flop divided
by the number of interleaved slice rows, the fewest rows (3 to 6) for
which both lanes of 53 pins fit beside the middle group. An M5 pin that
falls on an M5 strap moves to the nearest clear track.

4.3 M6 reservation
------------------

The top runs its horizontal wiring over the tiles on M6, so one third of
the tile's M6 tracks, rounded to whole tracks, are blocked in 8 evenly
spaced horizontal bands. Each band edge lies on the outer edge of its last
blocked track, so the next track keeps its spacing and stays usable. The
tile's abstract keeps the bands free of obstruction, and the rest of M6 is
obstructed.

4.4 Power grid
--------------

The tile grid is given below. The M6 straps are the tile's supply pins and
lie midway between two bands, so none enters a band. The grid is checked
by ``check_power_grid`` and by a search for M6 supply shapes inside the
bands.

.. table:: Tile power grid

   =====  =============================================  ================
   Layer  Shape                                          Pitch
   =====  =============================================  ================
   M1     0.018 um rails on the cell rows                0.54 um
   M2     0.018 um rails on the cell rows                0.54 um
   M5     VDD and VSS straps, 0.12 um, 0.072 um apart    5.4 um
   M6     VDD and VSS straps, 0.288 um, 0.096 um apart   one pair a band
   =====  =============================================  ================

4.5 Slices
----------

``flow/lu_tile/slices.tcl`` finds the operand, accumulator and drain
registers of each PE by name and fixes them in bit-ordered slices before
global placement, which then places the logic around them. The plan is
written to ``build/lu_tile/slice_plan.csv`` as the lower-left corner of
each register in um. The slices are listed below.

.. table:: Slices

   ======================================  ==========  ===================================
   Registers                               Place       Arrangement
   ======================================  ==========  ===================================
   ``a_data_q``, ``a_tag_q`` of PE (r,0)   west edge   one register a row, level with its
                                                       ``a_in`` pin
   ``a_data_q``, ``a_tag_q`` of PE (r,1)   east edge   level with its ``a_out`` pin
   ``b_data_q``, ``b_tag_q`` of PE (0,c)   north edge  under its ``b_in`` pin, interleaved
                                                       over the slice rows
   ``drain0_q``, ``drain1_q`` of PE (0,c)  north edge  ``drain0_q`` under its ``d_in`` pin,
                                                       ``drain1_q`` behind it
   ``b_data_q``, ``b_tag_q`` of PE (1,c)   south edge  over its ``b_out`` pin
   ``drain1_q``, ``drain0_q`` of PE (1,c)  south edge  ``drain1_q`` over its ``d_out`` pin,
                                                       ``drain0_q`` behind it
   ``acc0_q``, ``acc1_q``                  PE centre   in the x order of the PE column's
                                                       drain lane, beside the adders
   ======================================  ==========  ===================================

A register that meets a tap moves to the nearest free site in its row.
The slice registers are placed ``FIRM``, so global and detailed placement
leave them where the plan puts them.

5. Tile port budgets
====================

The tile is timed against its ports from the mean clock arrival at its own
registers. The budgets follow from the tile-to-tile hop, which launches
from an edge slice of one tile and captures in the facing slice of the
next within one cycle.

5.1 Setup
---------

A hop spends the output path of one tile, the channel and the input path of
the next in one period T = 1,250 ps less the setup uncertainty of 38 ps.
The channel is allowed W = 48 ps (10 um of wire and one repeater at SS),
and the top balances the tile clock pins to P = 20 ps. The insertion spread
of each tile's own slices is seen in that tile's own analysis, so it is
not counted again. The two port delays together must therefore cover

   output_max + input_max >= T - 38 + W + P = 1,280 ps,

and they are split evenly, 640 ps each. Each tile then keeps 572 ps from
an input pin to its register and from a register to its output pin, far
more than the slices beside the pins need.

5.2 Hold
--------

Hold is the risk of the hop, because the data path is short. The skew
between two tiles is the insertion spread of the slices, designed to
40 ps, plus the top's pin balance of 20 ps, so at most 60 ps. The tile
takes the whole of it at its inputs: the input delay for hold is -60 ps,
and the tile's hold cells must cover it with no credit for the upstream
clock to output, output path or channel. The output delay for hold is 0,
so an output may not change before the mean clock arrival plus the hold
uncertainty of 8 ps, which clock to output alone meets. Across a hop the
two checks leave 48 ps beyond the pin balance.

The budgets are given below. They are the Tcl variables at the head of
``constraints/lu_tile.func.sdc`` and ``constraints/lu_tile.shift.sdc``.

.. table:: Tile port budgets (ps)

   ============  =========  =========  ==========  ==========
   Mode          input max  input min  output max  output min
   ============  =========  =========  ==========  ==========
   ``func``      640        -60        640         0
   ``shift``     5,000      -60        5,000       0
   ============  =========  =========  ==========  ==========

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loads
5 fF. The clock port loses its driving cell when the Tcl variable
``::timing_view`` is set, which the abstract stage does. The view stage
reads the SDC with no driving cell at all and unloads the outputs
(section 8.5), so the tile's timing views count neither into their arcs.

6. Engine floorplan
===================

The engine is sized from its macros and the regions of the plan. The
regions, north up, are given below.

.. table:: Engine regions

   ===============  ===========================================================
   Region           Size and content
   ===============  ===========================================================
   SRAM row         8 ``fakeram7_256x256`` along the north edge, bank 0 to the
                    west, each with a soft-blocked 8 um pin channel on its west
   north band       48 um between the array and the SRAM row
   west strip       77.4 um west of the array, holding the A feeder, pivot
                    search, reciprocal and sequencer, ring pins on the west
                    edge
   array            4x4 tiles ``u_tile_R_C`` against the east edge with 10 um
                    channels, origins on a 0.192 um grid so that tile pins
                    and bands fall on the top's tracks
   south band       16 um under the array, stream pins on the south edge
   ===============  ===========================================================

Load and store lane n sit on the south edge under PE column n, with their
bits alternating. Clock, reset, handshakes and scan ports sit on the south
edge west of the array. The registers that meet the array are fixed before
global placement, found through the tile pins they serve: one A lane
register a cell row beside each ``a_in`` pin of tile column 0, the B lane
and C preload registers in four rows over tile row 0, the spine and store
registers over each drain lane, the drain capture under tile row 3, and
each tile's own drain shift and enable registers in the first row over its
``col_ctrl`` pins.

The channels between tiles carry 25% partial blockages during global
placement only, because the legaliser reads them as full blockages. The
north band is 48 um high rather than the planned 34 um, because every
bank's read and write buses cross it towards the west. In a global route
of the placement with the layer reductions of section 9.4, stopped after
three iterations, the 34 um band left 685 overflows at a placement density
of 0.60 and 545 at 0.45, nearly all where the buses of banks 4 to 7 meet
the write-back and the feeders. The 48 um band left 10 at 0.60.

The engine routes M1 to M7. Its grid has M1 and M2 rails, M5 and M6 straps
over the standard cells, M7 straps over everything that land on the tiles'
M6 supply pins, and an M8 and M9 mesh whose M9 straps are the engine's
supply pins. Each SRAM has sparse M5 straps to its M4 supply pins. M6 is
blocked over the tiles while the grid is built, so that no core strap
takes a reserved band. The grid script also writes the supply points of
the IR analysis to ``build/lu_engine/reports/supply_points.toml``.

The SRAM row stands against the north edge of the core, with its origin
rounded down to a multiple of 0.048 um. The SRAM's M4 pins lie 0.06 um plus
a multiple of 0.144 um above its origin, so every pin then falls on an M4
track. With the origin half a track off, detailed routing stopped at once
with DRT-0255, finding no access to the pins.

7. Constraints
==============

The constraints are in ``constraints/``, one file for each level and mode.
Both modes hold ``scan_en`` and ``test_mode`` by case analysis, at 0 in
``func`` and 1 in ``shift``. Cells and nets carry 5% derates early and
late, and the SRAM, which has a typical view only, carries 10% on its arcs
both ways and on its checks late. The
engine's port budgets are 560 ps for the streams and 5 ns for the ring in
``func``, and 5 ns for every port in ``shift``, counted from the mean clock
arrival.

The exceptions are listed below. Each has its reason in a comment above it.

.. table:: Timing exceptions of the engine

   ==========================================  ==============================
   Exception                                   Bound
   ==========================================  ==============================
   ``clk`` to ``ring_clk`` and back            ``set_max_delay`` 1,250 ps,
                                               ``-ignore_clock_latency``, no
                                               hold check
   ``rst_n`` and ``ring_rst_n`` to their       ``set_max_delay`` 1,250 ps,
   synchronisers                               ``-ignore_clock_latency``, no
                                               hold check
   ``scan_in[9:0]`` in ``func``                no setup check; hold stays
                                               timed
   ==========================================  ==============================

In ``func``, ``scan_en`` is 0, so every scan flop takes its ``D`` input and
a core scan input is never captured; the kit's scan flop nevertheless gives
``SI`` a setup check with no condition on ``SE``, so case analysis alone
would time ``scan_in[9:0]`` against the 560 ps stream budget. Those inputs
are timed for setup in ``shift`` only, at the 10 ns shift period. The
exception rests on a testbench check: the top bench changes every scan
input at random on each falling edge of its clock while ``scan_en`` is 0,
and every run must stay bit-exact, on the RTL and on both netlists
(signoff's bench and gatesim checks). The setup misses that this removes
were -15.8 ps at the top (run full-5) and -50.8 ps in the flat run
(top-final-1), both from ``scan_in`` into a tile's first scan flop.

The placement stages leave ``scan_en`` and ``test_mode`` free, so that their
nets are buffered and shift paths are repaired as well. The placement
report is then read with the ``func`` constraints as written.

8. Tile back end
================

The tile is finished from ``3_place.odb`` by the stages below, each on the
database of the one before. Timing repair after placement loads the SS and
FF corners in one session, uses LVT cells only, and keeps the functional
case analysis on ``scan_en`` and ``test_mode``. The kit's scan flops time
``SI`` in that mode too, so the chains get their hold repair while the
scan enable, which no mode times as a signal, is left alone.

8.1 Scan chains
---------------

``flow/lib/scan_stitch.tcl`` stitches the scan flops by their placed
location. The core is cut into one vertical strip of equal flop count for
each ``scan_in`` port, chain 0 to the west. Each strip is walked from north
to south in bands of eight cell rows, and within a band the flops run
alternately away from the middle of the die and back, where the chain
ports sit. The first flop takes ``scan_in[n]`` on ``SI``, every later
``SI`` takes the ``QN`` of the flop before it, and the buffer that drove
the constant ``scan_out[n]`` of the RTL takes the ``QN`` of the last flop.
``SDFH`` has no ``Q``, so each flop shifts in the inverse of the one before
it. The ``TIELO`` cells that held ``SI`` low are removed. A chain never
ends on the first stage of a synchroniser (the tile has none).

The chain report ``build/lu_tile/reports/scan_chains.txt`` has one line a
flop, with the columns given below, after three comment lines that start
with ``#``.

.. table:: Chain report columns

   ==========  ===========================================================
   Column      Content
   ==========  ===========================================================
   chain       chain number n, from ``scan_in[n]`` to ``scan_out[n]``
   order       position in the chain, 0 next to ``scan_in[n]``
   instance    flat instance name of the ``SDFH`` flop, without escapes
   ==========  ===========================================================

8.2 Clock tree and repair
-------------------------

Every input but the clock first gets a ``BUFx2_ASAP7_75t_L``, because the
sign-off wants a buffer at each port, and the input hold budget is repaired
behind it. The tree is built by ``clock_tree_synthesis`` from LVT buffers
(``BUFx12`` root, ``BUFx4`` to ``BUFx12`` below it) with sink clusters of
20 flops and 40 um at most, and the clock wires are estimated on M5. The
six clock gates of the tile are sinks of the first level, so every gated
branch is balanced with the others. The SDC is then read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
arrival of the built tree.

Setup is repaired with a margin of 25 ps and hold with 15 ps, after the
tree and again on the global routes. The setup margin is there because
the global-route estimate reads far worse than the placement estimate
(-24 ps against +19 ps on the worst path). Repair on the global routes
brought it to -10 ps, and the extracted parasitics of sign-off give
+16 ps. The 60 ps input hold budget takes about 510 ``HB4xp67`` delay
cells. The kit bars every ``xp`` cell, so the four hold buffers
``HB1xp67`` to ``HB4xp67`` are given back for repair.

8.3 Routing
-----------

Signal nets route on M2 to M6 and the clock on M4 to M6, with the M6 bands
kept as blockages. Every layer is reduced by 0.25 for global routing. The
congestion report of the final global route is given below.

.. table:: Global route usage

   =====  ========  ======  =======  ========
   Layer  Capacity  Demand  Usage    Overflow
   =====  ========  ======  =======  ========
   M2     78,471    33,974  43.3%    0
   M3     105,871   48,865  46.2%    0
   M4     81,060    7,631   9.4%     0
   M5     78,221    7,382   9.4%     0
   M6     32,642    0       0.0%     0
   =====  ========  ======  =======  ========

The map has no overflow and leaves M4 to M6 nearly free, so the stock
reduction was kept. Signal wires hardly use M6, whose free tracks lie
between the reserved bands and the supply straps. Setup and hold are repaired again on the global
routes, and the changed nets are routed incrementally. Decap and filler
cells (LVT and SLVT, largest first) then fill every row before detailed
routing, because the decap cells carry M1 shapes that the router must see.
Taps stay where the floorplan put them.

8.4 Timing ECO
--------------

The routed tile is timed once more on parasitics extracted with the kit's
rules (``extract_parasitics``, the SPEF read back for each corner), which
is what the sign-off sees. Estimates before routing put more capacitance
on short nets than the extraction finds, so hold at FF comes out lower
than the repair aimed for. ``flow/lib/eco_timing.tcl`` puts a
``BUFx2_ASAP7_75t_L`` in front of every register input whose FF hold slack
is below the 15 ps margin, as long as its SS setup slack keeps the 25 ps
margin after the 20 ps that the buffer costs there. Many failing paths
start at ``rst``, and a buffer on the shared reset tree would take setup
slack from the registers whose reset branch is longest, so the buffers go
at the register inputs alone. The tile is then routed again from fresh
guides with every signal wire removed, because the router could not
complete the changed nets inside the old wiring (over 300,000 markers in
its first pass, then a crash).

8.5 Final database, GDS and views
---------------------------------

The final stage runs ``check_antennas`` (the kit has no antenna rules, so
it finds nothing), stops if detailed routing left a violation, and writes
``6_final.odb``, ``6_final.def`` and ``6_final.v``. The GDS is streamed by
KLayout with the kit's ``def2stream.py`` and layer map, and the cells stay
instances of the kit's own layouts. The technology file for KLayout is
made in ``build/lu_tile/`` because its LEF paths count from the folder of
the DEF.

The hand-off views are listed below.

.. table:: Tile hand-off views

   ====================================  ==================================================
   File                                  Content
   ====================================  ==================================================
   ``build/lu_tile/6_final.lef``         abstract with pins, obstructions and the M6 bands
                                         free, as for ``abstract.lef``
   ``build/lu_tile/6_final.gds``         layout, cells as instances
   ``views/lu_tile_SS.lib``, ``_FF``,    Liberty model of one corner, from routed
   ``_TT``                               parasitics
   ``views/lu_tile_SS_min.lib``,         the same model with the earliest clock to
   ``_FF``, ``_TT``                      output, read with ``-min``
   ``views/lu_tile_SS.spef``, ``_FF``,   parasitics extracted with the kit's rules (one rule
   ``_TT``                               set serves every corner)
   ``views/lu_tile.v``                   routed netlist
   ``views/lu_tile.sdc``                 functional constraints
   ====================================  ==================================================

Each Liberty view is written in an OpenROAD session with its own corner
alone, because with several corners loaded every view takes the slow
clock to output. The session reads back the SPEF that it wrote, because in
the OpenROAD build used the timer sees only pin capacitance straight after
``extract_parasitics``. The model is written from undriven and unloaded
ports, and its setup and hold values are then rewritten with the derated
figures, with a min view beside it, in the same way as the top's views
(section 10.4). The top's flow reads each tile min view with
``read_liberty -min`` for its corner, so hold behind tile outputs is
repaired against the earliest clock to output.

8.6 Results
-----------

The tile figures after routing are given below, with timing from
``signoff run signoff/lu_tile.toml`` (extracted parasitics, 5% OCV).

.. table:: Tile after routing

   ===============================  ===========================================
   Figure                           Value
   ===============================  ===========================================
   die, core                        55.67 x 55.62 um, 53.51 x 53.46 um
   cells (without taps and fill)    13,307, of which 517 hold cells and 8 ECO
                                    delay cells
   cell area, utilization           1,651 um2, 58.3%
   SLVT share                       9.5%
   scan chains                      2 x 484 flops
   clock insertion, skew            173 ps mean, 16 ps (sign-off figures)
   setup WNS, func at SS            +16.0 ps (accumulate loop stage 1)
   hold WNS, func and shift at FF   +14.8 ps (accumulator swap)
   static IR drop                   0.39%
   detailed route, DRC, LVS         0 violations, 0, clean
   ===============================  ===========================================

The ECO raised hold at FF from +13.5 ps to +14.8 ps with 8 delay cells,
seven on scan hops (``QN`` to ``SI``) and one on a reset path to a drain
register. The worst hold path left is the swap between the two
accumulators of one processing element.

9. Engine back end
==================

The engine is finished from ``3_place.odb`` by its own stages in
``flow/lu_engine/``, driven by the rules of ``flow/lu_engine/stages.mk``.
They are listed below.

.. table:: Engine stages after placement

   ====================  ===================================  ==========================================
   Stage                 Script                               Output
   ====================  ===================================  ==========================================
   clock trees           ``clock.tcl``                        ``4_1_cts.odb``
   scan chains           ``scan_chains.tcl``                  ``4_2_scan_chains.odb``,
                                                              ``reports/scan_chains.txt``
   clock report          ``clock_report.tcl``                 ``reports/4_clock_SS.txt``,
                                                              ``reports/4_clock_TT.txt``
   clock anatomy         ``clock_anatomy.tcl``                ``reports/<stage>_clock_anatomy.txt``
   timing repair         ``repair.tcl``                       ``4_3_repair.odb``
   global route          ``global_route.tcl``                 ``5_1_global_route.odb``,
                                                              ``reports/5_1_*``
   fill, detailed route  ``detail_route.tcl``                 ``5_3_route.odb``
   ECO                   ``eco.tcl``                          ``5_4_eco.odb``, ``5_4_eco.spef``
   hold                  ``hold.tcl``                         ``5_5_hold.odb``, ``5_5_hold.spef``
   far clock sinks       ``sinks.tcl``                        ``5_6_sinks.odb``, ``5_6_sinks.spef``
   clean                 ``clean.tcl``                        ``5_7_clean.odb``, ``5_7_clean.spef``
   final database        ``final.tcl``                        ``6_final.odb``, ``.def``, ``.v``,
                                                              ``.spef``
   routed picture        ``route_image.tcl``                  ``reports/6_final_route.png``
   GDS                   ``gds.py`` (KLayout)                 ``6_final.gds``
   views                 ``abstract.tcl``, ``views.tcl``      ``views/``
   ====================  ===================================  ==========================================

The targets are ``make engine-cts``, ``make engine-route``, ``make
engine-gds`` and ``make engine-views``. Repair loads the SS and FF corners
in one session (``flow/lib/corners.tcl``, shared with the tile), and the
ECO adds TT. New cells are LVT, and setup repair may swap a gate to its
SLVT twin (section 9.3). The tile enters every corner by its own Liberty
view and the SRAM by its typical view. The procedures that the repair,
route and ECO stages share are in ``flow/lu_engine/repair_lib.tcl``.
Those of the stages from the detailed route to the clean stage, for
fill, rerouting, extraction and their timing reports, are in
``flow/lu_engine/route_lib.tcl``.
The stages take registers and timing pins in the order of their names,
and the repair stage runs no mirroring pass, so that a build repeats
exactly at a fixed thread count. Two builds from the same inputs were
equal from the floorplan through global routing (run det-1); detailed
routing and the later stages were not compared.

The routed picture (800 pixels wide) hides the supply nets, M1, M8, M9,
the fill cells and the macros' own pins and obstructions, so that the
SRAMs, the tiles, the channels and the cells of the west strip show. The
wiring and the cells are drawn apart, and the wiring is dimmed and laid
over the cells, because the north band's wires would hide them.

9.1 Scan chains
---------------

``flow/lu_engine/scan_chains.tcl`` stitches the top's own scan flops once
the clock trees are built, and writes ``4_2_scan_chains.odb``. Each clock
tree is walked depth first from its port, through buffers, inverters and
clock gates (``CLK`` to ``GCLK``), and a flop joins the chains of the clock
whose tree reaches it, so the two clocks never share a chain. The chains
are given below, with their lengths in a build from the placed top of run
full-9 (``3_place.odb``, then ``clock.tcl`` and this stage).

.. table:: Top scan chains

   =====  ============  ============  ======================================  ======
   Chain  Input         Output        Flops                                   Length
   =====  ============  ============  ======================================  ======
   8      scan_in[8]    scan_out[8]   first half of the ``clk`` tree order    3,935
   9      scan_in[9]    scan_out[9]   second half of the ``clk`` tree order   3,935
   10     scan_in[10]   scan_out[10]  every ``ring_clk`` flop                 137
   =====  ============  ============  ======================================  ======

The flops on one leaf buffer follow each other, each taking the nearest
remaining flop of its leaf, and the leaves follow the depth-first order,
so a link between two leaves is made where their clock paths part latest.
At each node the walk goes next to the leaf or subtree that holds the flop
nearest to the last one, starting from ``scan_in[8]`` for ``clk`` and
``scan_in[10]`` for ``ring_clk``. The ``clk`` order is cut in the middle,
so the two core chains differ in length by one at most. A link inside one
leaf has almost no clock skew and needs no hold cell in shift. Ordered by
location, the chains took 3,840 scan shift hold cells in the repair stage
of run full-9, and 167 in the same stage of the build above.

When the clock stage buffers the ports, ``scan_in[8]`` to ``scan_in[10]``
have no load and ``scan_out[8]`` to ``scan_out[10]`` are driven from a tie,
and ``buffer_ports`` passes over both. The stage therefore adds the same
``BUFx4`` port buffer to each of these ports beside its pin and legalises
it. The buffer that drove the constant ``scan_out[n]`` of the RTL takes the
``QN`` of the last flop, and the ``TIELO`` cells left without a load are
removed, as in the tile (section 8.1). The array chains 0 to 7 run through
the tile columns in the RTL and are not touched. The synchronisers keep
plain flops with an asynchronous clear, so no chain can end on a first
stage, and the script stops if it finds one among the scan flops.

The report ``build/lu_engine/reports/scan_chains.txt`` has the tile's
columns. Its comment lines add, for each chain, the flops, the links and
the links that change leaf buffer, region subtree or clock gate. A flop's
leaf is its clock net, its gate the nearest clock gate above it (or the
port), and its region the lowest cell above its leaf buffer that drives a
single load, which is a region buffer, a delay buffer ahead of one, or the
gate itself. The counts of the same build are given below.

.. table:: Links that change part of the clock tree

   =====  =====  ====  ======  ====
   Chain  Links  Leaf  Region  Gate
   =====  =====  ====  ======  ====
   8      3,934  292   13      12
   9      3,934  426   67      38
   10     136    15    0       0
   =====  =====  ====  ======  ====

9.2 Clock trees
---------------

``flow/lu_engine/clock.tcl`` builds the clock structure of the
specification (section 6.1) in ``4_1_cts.odb``. Its steps are listed
below in the order in which they run.

.. table:: Steps of the top's clock stage

   ==============  ===============================================================
   Step            Work
   ==============  ===============================================================
   regions         a region buffer at the centroid of the free registers of each
                   region, and of each gate's registers in each region; the 27
                   channel registers get a buffer each; gates move to the middle
                   of their region buffers when they lie 20 um or more away
   subtrees        ``clock_tree_synthesis -clk_nets`` on the region and gate nets
                   and ``ring_clk`` only, so the builder balances nothing above
                   the roots; its wire buffers on the port net are taken out
   trunk, H-tree   root buffer, four trunk buffers and the H-tree, as before
   SRAM tree       a leaf buffer per SRAM, one buffer per half of the row, a root
   insertion       every root fed at once from the trunk's end through a probe,
                   regions under one gate evened by delay buffers, each branch's
                   insertion measured
   SRAM feed       from the trunk's corner in the west strip; its earliest pin
                   arrival and the lead set the tile-side delay
   taps            each branch fed from the latest trunk or H-tree buffer input
                   that reaches it in time, estimated at 52 ps plus 0.61 ps/um
                   of feed; roots within 30 um on one tap share a feed
   chains          each root's own delay chain of ``BUFx4``, moved up or down
                   until the larger of its SS error and its FF error (scaled by
                   1/0.55) is least; a late root with no chain is fed again from
                   an earlier point
   H-tree loads    dummy tap inputs, so that every net of one level carries as
                   many as the most loaded one, then four more balance passes
   ==============  ===============================================================

The chains are balanced against the FF error too, because a feed's wire
keeps its delay between corners while a buffer loses about half of it.
In run arr-route-1, which was balanced at SS alone, the write-back's
capture registers came 63 ps before the spine registers at FF and the
hold cells on that path cost 131 ps of setup. The figures of each trial
are in ``runs/arrival_trials.rst``, and the arrivals after the tree are
written to ``reports/4_clock_SS.txt`` and ``reports/4_clock_TT.txt``. The
SDC is read again with ``::clock_tree_built`` set before repair, so the
port budgets count from the built tree.

9.3 Timing repair
-----------------

``repair_design`` runs with ``scan_en`` and ``test_mode`` free, so their
nets are buffered for shift as well. Setup is then repaired with the
functional case analysis and a margin of 30 ps, because a free scan enable
would be timed at the core clock from its port. Only for setup repair are
the SLVT cells given back, buffers included, because the resizer plans
its swap to SLVT only while SLVT buffers are free. Hold is repaired with
``scan_en`` free, which covers the shift paths from ``QN`` to ``SI``, with a
margin of 10 ps. An input port whose paths miss hold and have 150 ps of
setup to spare gets ``HB4xp67`` cells behind its port buffer, shared by
every register that it reaches. Any other input port that misses hold
gets its cells at the register input rather than on the port's net. The hold buffers
``HB1xp67`` to ``HB4xp67`` are given back for repair, since every SRAM
input needs about 50 ps of hold.

9.4 Routing
-----------

Signal nets route on M2 to M7 and clock nets on M4 to M7. Over a tile the
abstract leaves only the reserved M6 bands and M7 free. The global-route
capacity of each layer is reduced by the amounts below. The standard cells
fill about a tenth of the free core, so the lower layers keep the usual
margin for pin access, while M6 and M7, which cross the tiles and carry the
spine and the column broadcast, keep only a small one.

.. table:: Global-route layer reduction

   =====  =========
   Layer  Reduction
   =====  =========
   M2     0.30
   M3     0.20
   M4     0.20
   M5     0.20
   M6     0.10
   M7     0.10
   =====  =========

The stage stops if any overflow is left after 50 iterations, and writes
the overflow in 20 um squares to ``reports/5_1_overflow_map.txt`` and a
picture of the SRAM row to ``reports/5_1_sram_row.png``. With a flat 0.25
on M2 to M7 and the 34 um north band, the first global route of the top
left 5,590 overflows after three iterations, and a route to zero took 24
extra iterations and 25 minutes. With the reductions above and the 48 um band
the route is clear after five extra iterations, in about 70 seconds at 8
threads.

Slew, setup (margin 25 ps, SLVT allowed) and hold are then repaired on
the global routes, and only the changed nets are routed again. Hold cells
go at the failing register or tile input (``insert_hold_cells``), with a
wider margin behind tile outputs. The margin dates from tile views that
gave a later shortest clock to output than the routed tile, and it was
kept when the min views came in. Every row is
filled with decap and filler cells before detailed routing, so the router
sees their shapes.

9.5 ECO
-------

``flow/lu_engine/eco.tcl`` extracts the routed top, reads the SPEF for SS,
TT and FF, and adds useful skew first. The clock gate of the A feeder's
conversion is fed four buffers later (about 95 ps at SS), because the bank
read data registers are clocked about 140 ps after it and their paths into
it missed setup, while its own outputs have 480 ps to spare. The B
feeder's head registers whose data input has less than 30 ps of setup
slack are clocked two buffers later (about 48 ps at SS), leaf by leaf, for
the same reason. Hold cells then go at the failing inputs with a margin of
12 ps, and 29 ps at SRAM inputs. Every signal and clock wire is removed and
the top routed again from fresh guides. On the new global routes one
incremental block repairs setup (SLVT allowed), then slew and capacitance
(40% and 30% margin, wires over 120 um split) and the slow clock leaves,
since a resize on the routed database crashed the session in the router's
callback, and a slew block ahead of the setup block stopped the router.
After the detailed route the ECO extracts its database again and writes
``5_4_eco.spef``.

9.6 Hold stage
--------------

The ECO's second route moves hold by up to about 40 ps, so
``flow/lu_engine/hold.tcl`` times its database again on ``5_4_eco.spef``
with SS, TT and FF loaded and scan enable free. At each input within 6 ps
of a hold miss (23 ps behind tile outputs) it puts ``HB1xp67``, or
``BUFx2`` where the input has less than 50 ps of setup slack, in up to six
passes, and lists any input whose setup can pay for neither. Only the
nets that the new cells cut, and the signal nets of the cells within
0.3 um of them in their row, lose their wires; the global router updates
those nets alone and the detailed router routes them, every other wire
staying as the ECO left it. The router can still stop on a pin without an
access point (DRT-1231) on a net that no edit touched: a fresh session's
route of run arr-route-2's ECO database, with no edit at all, stopped so
on ``u_recip.scaled_data_q[6]/SE`` (run arr-route-4). A second
``detailed_route`` in the same session does not read the design again and
starts from the stopped route; in arr-route-2 it kept that route's 1,451
markers for 62 iterations. So the stage writes such a net to
``5_5_hold.odb.blocked`` and stops, and make runs it again in a new
session (``engine_route_stage`` in ``flow/lu_engine/stages.mk``, up to
three sessions), which releases the listed nets together with its own.
Markers left by the first session's route send their nets to a second
session in the same way; a later session's markers are counted in the
log. With the net of that pin released, the route of arr-route-4's second
session passed its first iteration. The cause of that stop lies in the
router's first iteration, which routes every net again in squares of seven
gcells (3.99 um) and makes a pin the terminal of the square that holds its
wire's end. The wire of ``net14008`` ended on the pin in a patch centred on
the line x = 83.790 um, and every access point of the pin lay 9 nm to the
left of it. Before each incremental route, the stage therefore also
releases every kept signal wire that ends on a pin less than 72 nm across
such a line from the pin's access point (59 nets on full-10's ECO
database). That release did not cover the stops of runs spare-1 and
spare-2, on pins of dense slice and skew register clusters whose nets had
no such wire end. A stopped session therefore lists, with the pin's net,
the nets of the cells within 2 um of its cell and the nets whose M1 or M2
wires or vias cross that cell. In spare-2 the third session passed with the
nets of the two stopped sessions (141 and 398) released. The stage then fills the rows, writes
its database and times it on a new extraction. The trials of both stages are recorded in
``runs/engine_repair.rst`` and ``runs/engine_hold.rst``.

9.7 Far clock sinks
-------------------

A register far from its leaf buffer sees a slow clock edge: in run full-6
``u_stream.skid_data_q[168]`` sat 140.6 um from its leaf and read 81.0 ps
of clock slew at TT (limit 60 ps). ``flow/lu_engine/sinks.tcl`` moves every
register that lies more than 40 um from its leaf buffer to the nearest
leaf of the same subtree, so that no register changes gate or branch.
Only the old and new leaf nets are routed again. The stage writes its
database, extracts it and reports its worst slacks and register clock
slew. It is a stage of its own because each move changes the clock
arrival of the register and of the other sinks of both leaves, so hold
must be judged after it: in run clean-1 the moves came after the last
hold cells, and ``u_stream.main_data_q[101]``, moved from 53.4 um to
5.2 um of its leaf, left its successor 9.2 ps short of hold at FF.

Every register and latch counts, whatever its cell, and so does a sink of
a buffer above the leaves. In run full-7 the two synchronizer stages
``u_ring_cdc.u_sync_request.stage_q[0]`` and
``u_ring_cdc.u_sync_ring_reset.stage_q[0]`` (``DFFHQNx1``, not scan) hung
90.2 um and 51.7 um from ``clkbuf_1_1_0_clk_regs`` and read 77.9 ps at TT.
Their subtree, ``clk_regs``, holds four registers and has no leaf buffer,
so a far register with no nearer leaf gets a ``BUFx4`` of its own beside
it, shared by the far registers of the same net within 20 um. The
stage's slew report reads the clock pin of every register and latch.

9.8 Clean stage
---------------

``flow/lu_engine/clean.tcl`` times the sink stage's database on its
extraction with SS, TT and FF loaded. Cells on setup paths within 3 ps of
a miss take their SLVT twin of the same footprint, unless their output
carries a hold path with less than 15 ps to spare. Every register input
within 7 ps of a hold miss (24 ps behind tile outputs, 15 ps behind input
ports), in both modes, gets ``HB1xp67``, or ``BUFx2`` where its setup slack
is under 50 ps, in up to four passes, and any input whose setup can pay
for neither is listed. The 15 ps behind input ports cover flat timing,
which counts the port budgets from the mean arrival of every register,
the tiles' included. Load pins over 300 ps of slew get a ``BUFx6f`` at the
mean of their locations. Only the nets that these edits change are routed
again, with the new sessions of section 9.6 for DRT-1231 and markers; the
sink stage does the same. The stage writes its
database and reports its timing on a new extraction.

9.9 GDS
-------

``flow/lu_engine/gds.py`` streams the DEF with the layer map of the
platform's KLayout technology and reads the cell layouts of the kit. The
tile's ``build/lu_tile/6_final.gds`` is read into a layout of its own, and
the tile cell of the top takes its shapes and instances, each mapped by
name onto the kit cell already read, so every kit cell is defined once and
the tile cell matches its own GDS shape for shape. A via of the tile whose
name is taken by a via of other shapes is copied under a name of its own.
Every cell stays an instance, and the GDS is written without a time
stamp, so two writes of one DEF give the same bytes. The kit ships no layout for
``fakeram7_256x256``, so the SRAM stays an empty cell, and sign-off's decks
treat it as a black box whose pins are compared.

9.10 Views
----------

``make engine-views`` writes the hand-off views to ``build/lu_engine/views/``:
the LEF abstract, the netlist, the SPEF, both SDC files and a Liberty view
for each of SS, FF and TT. Each Liberty view is written in a session of its
own with that corner alone, from the SDC with ``::timing_view`` set, which
leaves the clock ports without a driving cell, so the model does not count
one into every arc.

9.11 Results
------------

The first build of the engine (run engine-full-1, before the clock
structure, grid and repairs above) gave the figures below, timing from
sign-off with extracted parasitics. The current figures are those of the
README and of the clean run recorded in ``runs/``.

.. table:: Engine after routing

   ==============================  ==============================================
   Figure                          Value
   ==============================  ==============================================
   die                             334.368 x 405.000 um
   standard cells                  48,395 (7,201 um2), fill and taps aside
   global-route overflow           0, after 4 extra iterations
   detailed-route violations       0, in 1,366 s at 8 threads
   scan chains 8, 9, 10            3,935, 3,935 and 137 flops
   tile clock pins (SS)            706 to 797 ps, 90 ps apart
   setup WNS, ``func``             -332.7 ps SS, -30.9 ps TT, met at FF
   hold WNS, ``func``              -13.1 ps SS, -24.9 ps TT, -41.3 ps FF
   static IR drop                  3.19% VDD, 3.58% VSS, against 2.5%
   clock skew, port registers      330 ps, and 175 ps against 62.5 ps at SS
   power (TT workload)             172.6 mW
   drc                             pass, 279 of 1,394 windows, stock rules aside
   lvs                             pass, SRAM as a black box
   ==============================  ==============================================

The worst setup paths run from the SRAM reads to the A feeder's converted
registers, and the worst hold paths from the write-back into the SRAM
data inputs. Both followed from the spread of the stock tree's register
clock arrival. The worst IR drop is at the hold cells in the top row of
the north band, just under bank 3 (148.9, 317.8 um), where the core grid
stops at the SRAM halo. The open items stand in ``signoff/pending``.

10. Hand-off
============

10.1 Hand-off folders
---------------------

``make handoff RUN=name`` gathers the hand-off files of both levels from
their final databases into ``build/handoff/lu_tile/`` and
``build/handoff/lu_engine/``. It never starts a flow stage: every stage
file is given to make with ``-o``, so only a view whose stamp is stale is
written again. The tile's slice placement is measured again with ``make
own-slices`` for its report. The files are listed below, with their
sources under ``build/LEVEL/``.

.. table:: Hand-off files

   ==============================  ================================  ==================================
   File                            lu_tile                           lu_engine
   ==============================  ================================  ==================================
   ``LEVEL.gds``                   ``6_final.gds``                   ``6_final.gds``, tile merged
   ``LEVEL.lef``                   ``6_final.lef``                   ``views/lu_engine.lef``
   ``LEVEL_SS.lib``, ``_TT``,      ``views/``                        ``views/``
   ``_FF``
   ``LEVEL.v``                     ``6_final.v``                     ``6_final.v``
   ``LEVEL.spef``                  ``views/lu_tile_SS.spef``         ``6_final.spef``
   ``LEVEL.func.sdc``,             ``constraints/``                  ``constraints/``
   ``LEVEL.shift.sdc``
   ``slice_plan.csv``              ``slice_plan.csv``                none
   ``slice_report.csv``            ``build/own/slice_report.csv``    none
   ``manifest.tsv``                ``scripts/handoff_manifest.py``   ``scripts/handoff_manifest.py``
   ==============================  ================================  ==================================

The final netlist holds the stitched scan chains, so it is also the
netlist with scan, and no other is handed off. The tile's netlist lists
its fill, decap and tap cells, and the top's leaves them out. Both levels
are extracted with the kit's one rule file (``rcx_patterns.rules``), so a
single SPEF serves SS, TT and FF. The tile's view stage writes one SPEF a
corner, and the hand-off stops unless the three differ in their date line
alone. The SDC files source ``/opt/signoff/sdc.tcl`` for their port
reference.

The manifest gives each file with its size, SHA-256, the run name, the
commit of the checkout that built it (followed by ``-modified`` when
tracked files differ from that commit), its source and a line on its
content. Run handoff-2 gave 11 files for the tile and 9 for the top, each
with its manifest.

10.2 Committed views
--------------------

``make views-commit RUN=name`` copies the LEF and Liberty views of both
levels into ``views/`` and commits that folder alone. The ``[[rebuilt]]``
entries of both sign-off configurations compare the committed files with
``build/lu_tile/6_final.lef``, ``build/lu_tile/views/lu_tile_*.lib``,
``build/lu_engine/views/lu_engine.lef`` and
``build/lu_engine/views/lu_engine_*.lib``. The views committed now are
those of tile-full-3 and engine-full-1, and they must be written again
from the release databases.

10.3 Model check
----------------

``scripts/model_check.py`` (``make own-model-check``) times the Liberty
model of each level at SS, TT and FF against the routed level. Two ``sta``
sessions are run for each level and corner, both with the level's
``func`` SDC read with ``::clock_tree_built`` and ``::timing_view`` set.
The SDC's driving cells are left out, so no port has a driver, every
output loads 5 fF and the 5% OCV derates apply. The routed session reads
the final netlist and its SPEF, and the top's session times each tile by
the tile's model. The model session reads a netlist with one instance of
the model, port for port, and the model's min view with ``read_liberty
-min`` where one lies beside it.
The figures of both sessions are defined below, for every arc that the
model holds and for each data edge.

.. table:: Model check figures

   ================  ==========================================================
   Figure            Definition
   ================  ==========================================================
   setup             longest data delay from the input port to a capture pin
                     of the arc's clock, plus the setup check, less the capture
                     clock delay from the clock port, worst over the port's
                     paths
   hold              capture clock delay plus the hold check, less the
                     shortest data delay, worst over the port's paths
   clock to output   latest arrival at the output port, counted from the clock
                     edge at the clock port
   output hold       earliest arrival at the output port, from the same edge
   insertion         earliest and latest arrival of the rising clock edge at
                     the registers and SRAM clock pins of the clock, timed
                     without derates (tile clock pins are left out, as the
                     model leaves them out)
   ================  ==========================================================

The routed insertion is compared with the model's ``min_clock_tree_path``
and ``max_clock_tree_path``, which ``write_timing_model`` writes without
derates. Each model figure must lie within 5 ps or 2% of the routed
figure, whichever is larger. An arc without a path in either session, a
missing file or corner and a timing group that the script cannot read
are failures.

The tile's model is also held to the flat run, as ``make
own-flat-timing`` reads it (sign-off's netlists and SPEF files of both
levels). In each of the 16 copies, the insertion is counted from the
arrival at the copy's clock root buffer (``clkbuf_0_clk/A``), and the
routed tile's own delay from its clock port to that buffer is added. The
port figures of the copies are not judged in the flat run.
``make own-plant-model``, part of ``make own-selftest``, moves the setup
arc of ``a_in_data[31]`` by 100 ps in a copy of the tile's SS model, and
passes only when the check names that arc as its worst.

10.4 Model check results
------------------------

Run model-check-2 (commit 5a20377) judged the views of tile-full-3 and
engine-full-1, in 12 minutes at 4 threads. The worst deviation of each kind, model less routed, is given below in ps.

.. table:: Worst model deviation (ps), model-check-2

   =========  ======  =======  =======  ===============  ===========  ==========  ====================
   Level      Corner  Setup    Hold     Clock to output  Output hold  Insertion   Flat insertion
   =========  ======  =======  =======  ===============  ===========  ==========  ====================
   lu_tile    SS      -29.7    -25.5    +15.9            +41.7        0.0         -32.4 to -5.4
   lu_tile    TT      -21.5    -17.9    +10.3            +27.8        0.0         -23.5 to -3.8
   lu_tile    FF      -16.9    -13.7    +7.2             +20.6        0.0         -17.3 to -2.8
   lu_engine  SS      -66.6    -63.2    +32.4            +320.3       0.0         not judged
   lu_engine  TT      -48.2    -50.7    +23.3            +269.7       0.0         not judged
   lu_engine  FF      -38.2    -46.7    +17.8            +240.3       0.0         not judged
   =========  ======  =======  =======  ===============  ===========  ==========  ====================

The check fails on both levels. In run model-trial-1 the setup and hold
values of the tile's SS model equal the routed figures timed without
derates, within 0.01 ps, so ``write_timing_model`` leaves the OCV derates
out of them, and the parent takes a tile input as up to 30 ps easier to
set up and 25 ps easier to hold at SS than the tile needs. Clock to
output is written with the late derate in it (366.2 ps through the model
without derates against 368.6 ps routed with them at ``scan_out[0]``),
and the parent derates it again. The model has one table for the late
and the early analysis, so the earliest clock to output of a tile is seen
up to 42 ps late at SS and 21 ps late at FF, which makes hold at the tile
outputs optimistic by as much in the top. The top's own model gives an
earliest clock to output up to 320 ps later than the routed one
(``ld_ready`` at SS), because of its clock spread of 443 ps (section
9.2).

Each level's insertion matches its own routed figure with no driving
cell on the clock, and the FF views give the FF clock to output, so the
view stages of both levels do leave the clock ports undriven and load one
corner a session. In the flat run, however, the copies see their clock
with the top's slew, and their insertion is up to 32 ps longer at SS than
the model's, which assumes an ideal edge at the clock port.

The causes were then traced port by port on full-7's databases (run
model-fix-1), and the old account above is right only in part.
``write_timing_model`` ignores ``set_timing_derate`` altogether: a view
written with the derates reset is byte-equal to one written with them,
and the setup and hold values equal the routed figures without derates
(0.00 ps on all 588 tile arcs at SS). Clock to output carries no derate
either. Its excess comes from the output load, which the writer counts
into the arrival at the port and again in its load table (``a_out_data[5]``
of the tile: 378.5 ps routed at 5.3 fF, 391.0 ps from the table). The
input driving cell is counted twice in the same way (17 ps at
``scan_in[7]``, an 11.8 fF pin). The view has one clock to output arc, the
latest path, so the earliest arrival is read through it (the top's
``ld_ready`` is latest from ``u_sync_core_reset.stage_q[1]`` and earliest
from ``u_stream.ready_q``).

The top's views are now written from the SDC without its driving cells,
with the outputs unloaded and the SPEF read again after ``set_load 0``,
since the timer keeps the nets that it reduced with the SDC load.
``flow/lib/view_ports.tcl`` then rewrites every setup and hold value with
the derated figure, timed as the check times it, because the level above
derates a view's delays but not its checks, and writes a min view per
corner (``lu_engine_SS_min.lib``) whose clock to output tables are moved
early by the port's spread between latest and earliest arrival without
derates. On full-7's databases the top's views so written have 0 of 7,470
arcs outside the limit, worst -0.5 ps (``st_data[155]`` clock to output),
against 5,596 outside before. With the tile's views still from the old
writer the check gave 3,468 arcs outside, all of the tile, worst +41.7 ps
(runs model-fix-1 and full-8). The tile's view stage now writes its views
in the same way. Rewritten from full-8's tile database, they have 0 of
3,570 arcs outside, worst -2.4 ps (the flat insertion of ``u_tile_0_0``
at SS, run model-fix-2). In the clean run full-9, whose tile views are
byte-equal to those and whose top was built against them, the check gives
0 of 11,040 arcs outside, worst -2.4 ps for the tile and -0.7 ps for the
top (``ring_out_data[1]`` clock to output). Note that the setup and hold
values now
agree with the check by construction, since both come from the same
timing of the routed level. The min views keep the late path's transition
tables.

10.5 Planted faults
-------------------

Each of the project's own checks has a ``[[fault]]`` in the sign-off
configuration of its level, which sign-off plants in a copy of the project
and its build. The check must pass on the clean copy and fail on the
planted one with the given text. The faults are listed below.

.. table:: Planted faults

   ===================  =========  =============================================  =======
   Fault                Level      Bad input                                      Release
   ===================  =========  =============================================  =======
   slvt_share           lu_tile    ``layout_bad.json`` in the final tile          no
   tile_outline         lu_tile    the same                                       no
   m6_reservation       lu_tile    the same                                       no
   slice_placement      lu_tile    the same                                       no
   floorplan_and_scan   lu_tile    ``floorplan_bad.json`` in the placed tile      no
   scan_shift           lu_tile    one SI in chain 1 moved two flops back         no
   model_check          lu_tile    the SS insertion of the tile model +40 ps      no
   four_state_reset     lu_engine  ``busy_q`` without its reset                   no
   pivot_turnaround     lu_engine  the turnaround bar cut to 10 cycles            no
   first_ring_flit      lu_engine  a third stage in the ring reset synchroniser   no
   channels             lu_engine  ``layout_bad.json`` in the final top           no
   flat_timing          lu_engine  every cell of ``u_tile_2_1`` 60% slower        yes
   clock_skew           lu_engine  the same                                       yes
   clock_skew_loop      lu_engine  the clock of ``u_tile_1_2``'s                  yes
                                   ``u_pe_1_1/add_sum_q[13]`` 150 ps late
   ir_sum               lu_engine  ``ir_bad_tile.json``, ``ir_bad_engine.json``   yes
   ===================  =========  =============================================  =======

The model check's fault judges the insertion alone, because the port arcs
of the current views miss (section 10.4). Flat timing, skew and the IR sum
fail on the current top without their fault, so sign-off can count those
three catches only once the top passes. Run flat-fault-1 planted the slow
copy by hand, and both checks named ``u_tile_2_1`` as the faults expect.

11. Metal-only changes
======================

A late change of the top's control logic is made on the spare cells of
the released top, in metal only. Every cell, fill cell, port and pin of the
release keeps its place, and only the nets that the change touches are
routed again. The rules are in ``eco/eco.mk``, the scripts in ``eco/``, and
each change has its own folder ``eco/NAME/``.

11.1 Spare cells
----------------

The top holds 34 groups of LVT spare cells, placed after detailed
placement (``3_4_spares.odb``, specification section 10.3) and listed in
``reports/spares.txt`` with their group, clock and kind. The groups lie in
the west strip (``w01`` to ``w10``), the north band (``n01`` to ``n10``),
the south band (``s01`` to ``s10``) and the channel crossings (``c01`` to
``c04``). Their contents are given below.

.. table:: Spare cells of one group

   ===============  ======  ===================================================
   Cell             Count   Connection in the release
   ===============  ======  ===================================================
   ``SDFHx1``       4       ``clk`` from a leaf of the region's free branch,
                            ``SE`` on ``scan_en``, ``SI`` and ``QN`` in a chain
   ``DFFASRHQNx1``  2       west groups only, on ``clk`` or ``ring_clk``, on no
                            chain, ``SETN`` and ``RESETN`` tied high
   ``NAND2xp5``     2       inputs on the group's ``TIELOx1``
   ``NOR2xp33``     3       the same
   ``INVx1``        4       the same
   ``XOR2xp5``      2       the same
   ``AOI21xp5``     1       the same
   ``OAI21xp5``     1       the same
   ``AO22x1``       2       the same
   ``BUFx2``,       1 each  the same
   ``BUFx4``
   ``HB1xp67``      2       the same, for hold
   ``HB4xp67``      1       the same, for hold
   ===============  ======  ===================================================

11.2 Change folder
------------------

A change ``eco/NAME/`` holds the files below.

.. table:: Files of a change

   ==============  ==============================================================
   File            Content
   ==============  ==============================================================
   ``rtl.patch``   the change of ``rtl/``, and of ``doc/interface.rst`` where the
                   registers change, for ``patch -p1``
   ``tb.patch``    the bench's change of ``tb/``, where there is one
   ``cone.sv``     the changed logic as one module, whose inputs are the ``QN``
                   nets of named registers or ports of the release and whose
                   outputs replace named nets
   ``splice.txt``  for each cone input the base pin whose net feeds it, for each
                   output the driver pin whose net it replaces and the pin whose
                   fan-in holds the loads that move, for each flop its clock and
                   the name of its ``QN`` net
   ==============  ==============================================================

Flops of the release have ``QN`` only, so a cone input carries its
register's value inverted. The cone's own flops keep the true value, as
synthesis maps them, so an inverter follows each one where its value is
read.

11.3 Steps
----------

The steps run in the order below, with ``ECO=NAME`` and the base given
by ``ECO_BASE=FOLDER`` or rebuilt from the recorded commit.

.. table:: Steps of a change

   ==================  ======================================  ==========================================
   Target              Script                                  Output in ``build/eco/NAME/``
   ==================  ======================================  ==========================================
   ``eco-base``        ``eco/base_record.py``                  ``build/eco/base/``, checked
   ``eco-copy``        ``eco/copy.py``                         ``rtl/``, ``tb/``, ``doc/``,
                                                               ``design.json``
   ``eco-synth``       ``flow/synth.tcl``                      ``1_synth.v``, the whole patched top
   ``eco-cone``        ``eco/cone.tcl`` (Yosys)                ``cone.v`` on the spare kinds
   ``eco-layout``      ``eco/points.tcl``, ``eco/plan.py``,    ``points.txt``, ``plan.tcl``,
                       ``eco/apply.tcl``                       ``plan.txt``, ``6_final.odb``, ``.def``,
                                                               ``.v``, ``.spef``, ``reports/``
   ``eco-gds``         ``flow/lu_engine/gds.py``               ``6_final.gds``
   ``eco-bench``       sign-off's bench group                  ``build/signoff/eco_NAME_bench``
   ``eco-resets``      ``reset_xcheck.py``, ``run_seeds.py``   ``xcheck/``, ``reset_sync/``
   ``eco-scan``        ``scan_shift.py``                       ``scan_shift/``
   ``eco-signoff``     ``signoff run``                         ``build/signoff/eco_NAME``
   ==================  ======================================  ==========================================

The cone is mapped by Yosys onto a Liberty that holds the spare kinds
alone, for area, since spares are counted rather than timed. A plain flop
is mapped onto ``DFFHQNx1`` and renamed ``SDFHx1``, because ``dfflibmap``
cannot read the scan flop's function, and a flop with a clear onto
``DFFASRHQNx1``.

``eco/plan.py`` takes the groups within 150 um of a splice point, alone
and in pairs of neighbours (centres within 40 um), and keeps those that
hold every kind the cone needs, on the clock that each flop needs. An
``INVx1`` that runs short may be built from a ``NOR2xp33`` or
``NAND2xp5`` with both inputs joined, a ``NAND2xp5`` from an ``OAI21xp5``
and a ``NOR2xp33`` from an ``AOI21xp5``. A candidate is dropped when the
wire to an output's splice point, at 1.5 ps/um out and back plus 60 ps of
gates, would take more than the setup slack there. The candidate with the
least wire from its group centres to the splice points is chosen, and each
cone cell goes onto the nearest free spare of its kind. When no candidate
is left the plan stops with ``ECO REFUSED`` and lists what the nearest
four lack.

``eco/apply.tcl`` refuses a base without routes. It moves the chosen loads
onto the cone's output net, takes each spare input off its tie and onto
the cone's net (an input that is a buffered net such as ``rst`` takes the
nearest copy behind plain buffers), and names the ``QN`` nets of the cone's
flops. A scan spare keeps its clock, ``SE`` and place in the chain. Hold
is then judged on placement estimates at SS and FF with scan enable free,
and each cone flop input and output splice point with less than 10 ps
gets a free ``HB1xp67`` or ``HB4xp67`` of the chosen groups in front, up
to three for each pin. Every touched net, the ties included, loses its
wires, and the global and detailed routers route those nets alone with
the procedures of ``flow/lu_engine/route_lib.tcl``, in up to three
sessions for DRT-1231 as in section 9.6. No fill is placed or removed.
The database, DEF and netlist are written, then one extraction that is
read for each corner, as the final stage does. The step fails when an
endpoint of the change misses setup or hold on that extraction. With
``ECO_TRIAL=1`` it splices a placed stage and judges hold but routes
nothing, which serves before a routed base exists.

The checks of a change (``eco-bench``, ``eco-resets``, ``eco-scan``,
``eco-signoff``) read its files as they stand and never start the layout
steps. The reset runs are RTL runs on the patched copy, and the scan
shift runs on the change's routed netlist with the base's chain report.
The first rehearsal, run eco-1, is recorded in ``runs/eco_rehearsal_1.rst``.

11.4 Base of record
-------------------

``signoff/base_of_record.txt`` records the release's tag, commit and
thread counts (the top's, and the tile's, which the release run builds
beside the top's synthesis at a count of its own), the OpenROAD, Yosys and KLayout versions, the kit's path
with a SHA-256 over its LEF and Liberty files, and the SHA-256 of the
released ``6_final.odb``, ``6_final.def`` and ``6_final.gds``. It is
written by ``eco/base_record.py write`` from the release's build folder.
``make eco-base`` copies the base files from ``ECO_BASE``, or rebuilds the
recorded commit, the tile and then the top, each at its recorded thread
count, and stops with ``BASE FAIL``
when any of the three differs from the record. A differing tool or kit is printed as
a note. ``make eco-base-plant PLANT_DEF=...`` passes only when the check
stops on a DEF of another run.

11.5 Sign-off of a change
-------------------------

``signoff/eco_NAME.toml`` includes the top's limits and function files
and repeats the top's settings, with the copy's ``design.json``, the whole
patched synthesis as ``files.synth`` and the change's database and GDS.
Its ``[frozen]`` table starts from the base of record and keeps
``base_layers``, ``pins``, ``outline``, ``ports`` and ``pin_order``. A new
crossing gets its ``[[crossing]]``, named by the ``QN`` nets of the
splice description.
