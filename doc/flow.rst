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

   ==================  =============================  ======================================
   Stage               Script                         Output
   ==================  =============================  ======================================
   synthesis           ``flow/synth.tcl``             ``1_synth.v``
   scan swap           ``flow/lib/scan.tcl``          ``2_1_scan.odb``
   floorplan           ``flow/BLOCK/floorplan.tcl``   ``2_2_floorplan.odb``
   pins                ``flow/BLOCK/pins.tcl``        ``2_3_pins.odb``
   power grid          ``flow/BLOCK/pdn.tcl``         ``2_4_pdn.odb``
   slices (tile)       ``flow/lu_tile/slices.tcl``    ``3_1_slices.odb``, ``slice_plan.csv``
   global placement    ``flow/lib/global_place.tcl``  ``3_2_global_place.odb``
   electrical repair   ``flow/lib/resize.tcl``        ``3_3_resize.odb``
   detailed placement  ``flow/lib/detail_place.tcl``  ``3_place.odb``
   placement report    ``flow/lib/report.tcl``        ``reports/3_place_*``
   layout picture      ``flow/lib/image.tcl``         ``reports/3_place.png``
   abstract (tile)     ``flow/lu_tile/abstract.tcl``  ``abstract.lef``, ``abstract.lib``
   ==================  =============================  ======================================

The targets are ``make tile-place``, ``make tile-abstract`` and ``make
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

Every input but the clock is driven by ``BUFx4_ASAP7_75t_L`` and every
output loads 5 fF. The clock port has no driving cell, so the tile's
timing views do not count one into every arc.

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
   north band       34 um between the array and the SRAM row
   west strip       87.3 um west of the array, holding the A feeder, pivot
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
registers over each drain lane, and the drain capture under tile row 3.
The channels between tiles carry 25% partial blockages during global
placement only, because the legaliser reads them as full blockages. The engine routes M1 to M7. Its grid has M1 and M2
rails, M5 and M6 straps over the standard cells, M7 straps over everything
that land on the tiles' M6 supply pins, and an M8 and M9 mesh whose M9
straps are the engine's supply pins. Each SRAM has sparse M5 straps to its
M4 supply pins. M6 is blocked over the tiles while the grid is built, so
that no core strap takes a reserved band.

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
   ==========================================  ==============================

The placement stages leave ``scan_en`` and ``test_mode`` free, so that their
nets are buffered and shift paths are repaired as well. The placement
report is then read with the ``func`` constraints as written.
