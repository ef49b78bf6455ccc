==========================================================
Twine-LU panel factorization engine: integration datasheet
==========================================================

1. Design
=========

``lu_engine`` factors FP32 panels of up to 256 rows by 64 columns with
partial pivoting, and the accelerator places 32 of them. Each engine is a
hardened ASAP7 block of 334.368 x 405.000 um that contains 16 instances
of the hardened tile ``lu_tile`` and eight ``fakeram7_256x256`` SRAMs.
The core runs on ``clk`` at 800 MHz and the register ring on ``ring_clk``
at 100 MHz. Signals are routed on M1 to M7, and M8 and M9 carry the
supply grid. Ports, registers and protocols are defined in the Twine-LU
interface document, and the design in the Twine-LU specification.

The current layout of the engine is run full-11. Both levels were built
in it from a clean checkout of commit fe39b84, and the top's views were
committed from its flow step as ad4b1b9. The Liberty tables of sections
4.2, 4.3 and 5.2 are read from those views. Sign-off at ad4b1b9 gives
SIGNOFF PASS with 31 checks passed on the top and 29 on the tile. This
layout is release 1.3 (tag v1.3). Against release 1.2 the top holds 34
groups of spare cells for changes in metal only (880 cells; the spare
scan flops lengthen chains 8 and 9 to 4,003 flops, section 8), and the
``ring_clk`` clear flops among them lengthen the longest ``ring_clk``
path of the views from 72.0 to 124.6 ps at SS and raise the largest
``ring_in_data`` hold requirement from 8.7 to 24.2 ps at SS (sections
4.2 and 5.2). A change in metal only keeps the ports, the outline, the
pins and every layer but the routing of the changed nets
(specification section 10.3).

Release 1.2 (commit f9213ca, tag v1.2) holds the layout of run full-10,
built from commit 2594e05, with its top views committed as 92defbb; it
passed sign-off in that run and with the release faults in run
release-4.

Release 1.1 (commit 4080ae6, tag v1.1) holds the layout of run full-9,
built from commit 7766c5c, which passed sign-off in that run and with the
release faults in run release-3.

Release 1.0 (commit c6b3d9f, tag v1.0) holds the layout of run full-8,
which was built with the flow at commit 54ccab3 and whose top views were
committed as 0c607fd. It passed sign-off in that run and again with the
release faults in run release-2.

In run full-11 the top meets setup at SS by 28.9 ps (251.7 ps at TT,
321.6 ps at FF and 613.0 ps at SS in ``shift``) and hold by 22.2, 15.2 and
7.0 ps at SS, TT and FF. Its clock slew is 27.4 ps at TT, no pin exceeds
its slew or capacitance limit, and LVS and DRC pass. Flat timing of both
levels, an own check, passes with 16.0 ps of setup slack at SS and 7.0 ps
of hold slack at FF in ``func`` (run full-11).

The top's Liberty views are written with no driving cell on any port and
with the outputs unloaded. Their setup and hold values include the 5% OCV
derates and their delays do not, because the level above derates the
delays itself. Each corner also has a min view (``lu_engine_SS_min.lib``
and so on) that holds the earliest clock to output. Each view must be read
together with its min view, the latter with ``read_liberty -min``. Without
it, a timer takes the earliest clock to output from the latest path, and
hold at the accelerator is optimistic. Read in this way, the views lie
within 5 ps or 2% of the routed top on all 7,470 arcs, at worst -0.6 ps
on the clock to output of ``st_data[81]`` (own model check, run
full-10).

The tile's views are written in the same way, with a min view per corner
(``lu_tile_SS_min.lib`` and so on), and the top's flow reads the tile's
min views with ``read_liberty -min`` for hold. They were first written
from full-8's tile database in run model-fix-2, and the tile views of
runs full-9 and full-10 are byte-equal to them. In full-10 they lie
within 5 ps or 2% of the routed tile on all 3,570 arcs, at worst -2.5 ps
on the flat insertion of ``u_tile_0_1`` at SS (own model check).
The tile is wholly inside the engine, so its views matter only to timing
within the engine, which the flat timing above also covers. The tables of
sections 4.2, 4.3 and 5.2 come from the top's views.

Figures taken from a layout run are given in tables, each naming its run.
The runs and their commits are listed in runs/README.rst. The SRAM has a
typical Liberty view only and is counted with an assumed 6 mW in the
power and IR analysis, so figures that depend on either are marked as
estimates.

2. Hand-off views
=================

``make views`` builds the views of both levels from a checkout with the
installed tools. The engine's views are listed below.

.. table:: Engine views

   ========  ===========================================  ===============================================
   View      File under ``build/lu_engine/``              Content
   ========  ===========================================  ===============================================
   GDS       ``6_final.gds``                              engine with the tile layout merged by name and
                                                          each SRAM as a reference to an empty
                                                          ``fakeram7_256x256`` cell, because the PDK
                                                          has no layout for it
   LEF       ``views/lu_engine.lef``                      abstract with signal pins, supply pins and
                                                          obstructions
   Liberty   ``views/lu_engine_SS.lib``, ``_TT.lib``,     timing model in ``func`` with the clock trees
             ``_FF.lib``, and the min views               inside, written in one session for each
             ``views/lu_engine_SS_min.lib``,              corner, and a min view per corner with the
             ``_TT_min.lib``, ``_FF_min.lib``             earliest clock to output
                                                          (``read_liberty -min``)
   netlist   ``views/lu_engine.v``                        final netlist with the scan chains stitched
   SPEF      ``views/lu_engine.spef``                     extracted parasitics, one file for every
                                                          corner because ASAP7 has one set of
                                                          extraction rules
   SDC       ``views/lu_engine.func.sdc``,                constraints of both modes, which need the
             ``views/lu_engine.shift.sdc``                sign-off helper (section 2.1)
   scan      ``reports/scan_chains.txt``                  order of the flops in chains 8 to 10
   supply    ``reports/supply_points.toml``               supply points of the IR analysis
   ========  ===========================================  ===============================================

The last two rows are reports of the layout flow. The Liberty views cover
``func`` only, and port timing in ``shift`` is given by the budgets of
section 5.1.

2.1 Standalone constraints
--------------------------

The constraints in constraints/ count each port budget from the register
nearest the mean clock arrival, which the sign-off helper
``/opt/signoff/sdc.tcl`` finds on the routed level while the SDC is read.
A site without the helper reads the standalone SDCs that ``make handoff``
puts in build/handoff/lu_engine and build/handoff/lu_tile. In these, each
call of the helper is replaced by the register that it returned, given as
a plain ``-reference_pin`` for each corner. ``scripts/handoff_sdc.py``
finds the registers on each level's final database and SPEF, in one
openroad session for each mode and corner, as sign-off times them. The
flow's SDCs are kept beside them, renamed, as the record that the
standalone ones were written from. The SDC files of the engine's folder
are listed below, and the tile's folder holds the same four with
``lu_tile`` in their names.

.. table:: Hand-off constraints

   =========  ===========================  =====================================
   Mode       Standalone                   Flow's, which sources the helper
   =========  ===========================  =====================================
   ``func``   ``lu_engine.func.sdc``       ``lu_engine.func.signoff.sdc``
   ``shift``  ``lu_engine.shift.sdc``      ``lu_engine.shift.signoff.sdc``
   =========  ===========================  =====================================

The registers differ between corners, so the Tcl variable ``corner`` must
be set to SS, TT or FF before a standalone SDC is read, and each session
times one corner. A file read without it stops with an error. As in the
flow, the clocks are propagated only when ``clock_tree_built`` is set to 1
first. The registers found on the databases of run full-11 (hand-off
release-5) are listed below. They are the same in ``func`` and
``shift``.

.. table:: Reference registers (full-11)

   ===========  ============  ====================================  =========================================  ===========================
   Level        Clock         SS                                    TT                                         FF
   ===========  ============  ====================================  =========================================  ===========================
   lu_engine    ``clk``       ``u_stream.st_data_q[107]``           ``u_stream.g_queue[2].entry_q[84]``        ``u_stream.g_queue[0].entry_q[14]``
   lu_engine    ``ring_clk``  ``u_ring.request_data_q[3]``          ``u_ring.request_data_q[0]``               ``u_ring.out_data_q[17]``
   lu_tile      ``clk``       ``u_pe_0_1/add_exponent_q[2]``        ``u_pe_0_1/b_data_q[5]``                   ``u_pe_0_1/b_data_q[15]``
   ===========  ============  ====================================  =========================================  ===========================

In ``shift`` the clock gates have their SE pins held at 1 by ``test_mode``.
With the kit's SEQ Liberty, OpenSTA passes no clock edge through such a
gate, so every register behind a gate is untimed, the reference registers
included, and the tile's ports are left unconstrained. Sign-off reads the
gates' clock arcs without their ``when`` condition
(``(ENA) + (!ENA * SE)``), and ``shift`` must be timed with SEQ views
changed in the same way. The script writes such copies into its work
folders. ``func`` gives the same figures with either.

``make handoff-sdc-check`` times both hand-off folders in each mode and
corner twice, in sta with the standalone SDC and in openroad with the
flow's SDC, on the same netlist, SPEF and Liberty views (the tile's with
their min views). The sta session refuses to source any file under
/opt/signoff. The flow's SDC is read in openroad, because the helper
leaves the macros out of the mean only where it finds their LEF. In sta
alone it counts the clock pins of the 16 tiles and 8 SRAMs as well, and
picked ``u_stream.g_queue[3].entry_q[91]`` for ``clk`` at SS on full-9's
databases. The worst
setup and hold slack and the worst slack of the paths from the inputs and
to the outputs must agree within 0.05 ps. On full-10's databases all 12
modes and corners of both levels agree to 0.0001 ps (hand-off release-4), with the slack
figures of section 1. ``make handoff-sdc-plant`` runs the check on a copy
of the tile's folder with the flow's SDCs in place of the standalone ones,
and passes only when every standalone session stops at the helper.

3. Physical interface
=====================

3.1 Outline and pins
--------------------

The outline is 334.368 x 405.000 um. All signal pins lie on the south and
west edges, as given below (full-10 LEF, views/lu_engine/lu_engine.lef).

.. table:: Signal pins

   =====  =====  ====  ===============  ==============================================================
   Edge   Layer  Pins  Span (um)        Ports
   =====  =====  ====  ===============  ==============================================================
   south  M5     541   x 53.8 to 330.2  ``ld_valid``, ``ld_ready``, ``ld_data``, ``st_valid``,
                                        ``st_ready``, ``st_data``, ``busy``, ``clk``, ``rst_n``,
                                        ``scan_en``, ``test_mode``, ``scan_in[9:0]``,
                                        ``scan_out[9:0]``
   west   M4     91    y 68.4 to 94.3   ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
                                        ``ring_out_data``, ``ring_node_id``, ``ring_clk``,
                                        ``ring_rst_n``, ``scan_in[10]``, ``scan_out[10]``
   =====  =====  ====  ===============  ==============================================================

The north and east edges have no signal pins. The stream registers line
the south edge and the ring pins sit between y 68.4 and 94.3 um on the
west edge beside the ring node, so panel traffic should arrive from the
south and the ring from the west.

3.2 Keep-outs and routing over the engine
-----------------------------------------

The abstract obstructs M1 to M9 over the whole block. No layer is free for
accelerator wiring over the engine, and the only connections from above
are to the supply pins on M9 (section 9). In the full-10 abstract the
obstruction stops 0.115 um short of the east edge and 1.237 um short of
the north edge. These strips must be treated as part of the block. No
halo around the engine has been derived, and DRC of the engine abutting
accelerator cells has not been run.

4. Clocks
=========

4.1 Clocks and modes
--------------------

The engine has two unrelated clocks, with the periods given below.

.. table:: Clocks

   ============  ========  =========  ==========================================
   Clock         ``func``  ``shift``  Reaches
   ============  ========  =========  ==========================================
   ``clk``       1.25 ns   10 ns      tiles, banks, feeders, streams, core logic
   ``ring_clk``  10 ns     10 ns      ring node and its end of the crossing
   ============  ========  =========  ==========================================

No phase or frequency relation between the two clocks is needed. In
``func``, ``clk`` must run at least as fast as ``ring_clk``, so that a
core register access completes within the ring node's time-out of 16
``ring_clk`` cycles. Both clocks must run during every reset.
``ring_clk`` may stop outside a reset, with a request in the crossing or
not. The core goes on, and the node resumes when ``ring_clk`` restarts.

4.2 Clock insertion
-------------------

The port budgets count from the mean clock arrival at the engine's
registers. The accelerator registers that drive or capture engine ports
must therefore be clocked at the engine's pin arrival plus that mean. The
rising-edge clock tree paths of the Liberty views are given below (run
full-10, views/lu_engine/). The views have no driving cell on the clock
pin, so these figures exclude the SDC's BUFx4_ASAP7_75t_L driver.

.. table:: Clock insertion by corner (ps, full-11)

   ============  ======================================  ======  ======  ======
   Clock         Figure                                  SS      TT      FF
   ============  ======================================  ======  ======  ======
   ``clk``       shortest clock tree path (Liberty)      441.1   351.2   299.5
   ``clk``       longest clock tree path (Liberty)       640.9   490.2   403.5
   ``ring_clk``  shortest clock tree path (Liberty)      80.0    60.7    49.7
   ``ring_clk``  longest clock tree path (Liberty)       124.6   95.6    78.9
   ============  ======================================  ======  ======  ======

Sign-off's mean clock arrival at the registers and the port register
furthest from it are given below (run full-10; for full-11 sign-off gives
a ``clk`` mean of 558.6, 431.2 and 357.8 ps and a port register at most
41.3 ps from it at SS, and a ``ring_clk`` mean of 95.1, 71.3 and 57.6 ps,
at SS, TT and FF; the other rows were not read again).

.. table:: Clock insertion at sign-off (ps, full-10)

   ============  ======================================  ======  ======  ======
   Clock         Figure                                  SS      TT      FF
   ============  ======================================  ======  ======  ======
   ``clk``       mean register clock arrival             576.2   447.4   372.9
   ``clk``       port register furthest from the mean    35.9    32.4    29.9
   ``ring_clk``  mean register clock arrival             76.1    56.3    45.2
   ``ring_clk``  port register furthest from the mean    1.8     1.8     1.8
   ============  ======================================  ======  ======  ======

Sign-off holds every ``clk`` register on a port path within 62.5 ps of
the mean in ``func``, and within 0.5 ns on ``ring_clk`` and in ``shift``.
The engine passes that check at every corner in run full-10. The
furthest ``clk`` register is ``u_stream.accept_count_q[11]`` at every
corner. In release 1.1 (run full-9) the ``clk`` mean was 774.9, 600.6
and 500.7 ps at SS, TT and FF.

4.3 Clocks between engines
--------------------------

No ``clk`` path runs from one engine to another, so ``clk`` need not be
balanced between engines, only between each engine and the accelerator
logic on its streams. ``ring_clk`` must be balanced between neighbouring
engines, because each engine's ``ring_out`` drives the next engine's
``ring_in`` directly. The permitted skew follows from the Liberty views at
a 5 fF load and is derived below for a direct connection with no wire
delay. The shortest clock-to-output is read from the min views, and the
longest clock-to-output, setup and hold from the main views.

.. table:: Ring hop between engines (ps, full-11)

   ================================================  ======  ======  ======
   Item                                              SS      TT      FF
   ================================================  ======  ======  ======
   shortest ``ring_out_data`` clock-to-output        209.7   151.7   118.6
   largest ``ring_in_data`` hold                     24.2    21.5    23.0
   largest lag of the receiving ``ring_clk``         185.5   130.2   95.6
   longest clock-to-output plus setup                842.7   583.1   442.4
   largest lead of the receiving ``ring_clk``        9157    9417    9558
   ================================================  ======  ======  ======

The ``ring_out_valid`` pair is not listed in the table. From the tables
of section 5.2 it allows a larger lead at every corner, and a lag of
185.6, 128.8 and 94.2 ps at SS, TT and FF (shortest ``ring_out_valid``
clock-to-output less the ``ring_in_valid`` hold), which is smaller than
the data pair's at TT and FF. The receiving engine's ``ring_clk`` pin must
therefore lag the sending engine's pin by less than 94.2 ps, the FF
figure of the valid pair, before the accelerator's own uncertainty and
OCV. Setup
leaves more than 9 ns and does not constrain the ring.

5. Port timing
==============

5.1 Budgets
-----------

The engine's constraints set the budgets below. Input delay is the time
from the clock edge to the input's arrival at the pin, and output delay is
the time the accelerator needs after the pin. Both count from the mean
arrival of section 4.2.

.. table:: Port budgets

   ===========================  ============  ============  =========
   Ports                        Input delay   Output delay  Mode
   ===========================  ============  ============  =========
   ``ring_`` ports              0 to 5 ns     0 to 5 ns     ``func``
   every other port             0 to 560 ps   0 to 560 ps   ``func``
   every port                   0 to 5 ns     0 to 5 ns     ``shift``
   ===========================  ============  ============  =========

In ``func`` the engine times no setup from ``scan_in[9:0]``, since with
``scan_en`` at 0 no scan input is captured; their hold is timed in both
modes, and their setup in ``shift``.

Each input must be driven by a BUFx4_ASAP7_75t_L or a stronger cell, and
each output must see at most 5 fF. Setup uncertainty is 38 ps and hold
uncertainty 8 ps on both clocks, with 5% OCV on cells and nets. The
clock crossings and the reset inputs are bounded inside the engine and
need no constraint from the accelerator. ``ring_node_id``, ``scan_en``
and ``test_mode`` are static within a mode.

5.2 Liberty models
------------------

The Liberty views give the timing at each pin relative to the clock pin,
with the engine's clock tree included. The Liberty tables of sections 4.2,
4.3 and 5.2 are written by ``make integration-tables VIEWS_RUN=full-11``
from the committed views, their min views and
constraints/lu_engine.func.sdc. Every shortest clock to output is read
from the min views, and every other figure from the main views. The input
requirements are listed below as the largest value over the bits of each
port. The min views hold the same setup and hold values.

.. table:: Input requirements at the pin (ps, full-11)

   ===================  ============  ======  ======  ======  ======  ======  ======  =============
   Port                 Clock         Setup                   Hold                    Capacitance
   -------------------  ------------  ----------------------  ----------------------  -------------
   \                    \             SS      TT      FF      SS      TT      FF      fF, largest
   ===================  ============  ======  ======  ======  ======  ======  ======  =============
   ``ld_valid``         ``clk``       -152.2  -122.3  -101.7  414.7   315.6   258.5   2.91
   ``ld_data``          ``clk``       -223.9  -200.2  -180.5  452.0   355.6   298.5   1.07
   ``st_ready``         ``clk``       -70.2   -63.7   -54.3   446.2   342.2   290.3   2.93
   ``ring_in_valid``    ``ring_clk``  367.5   249.8   186.2   21.7    20.3    21.5    0.94
   ``ring_in_data``     ``ring_clk``  588.4   401.6   302.9   24.2    21.5    23.0    1.24
   ``ring_node_id``     ``ring_clk``  504.9   347.6   264.4   19.3    19.4    21.0    0.77
   ===================  ============  ======  ======  ======  ======  ======  ======  =============

In the full-11 views the clock pins load the accelerator's tree with at
most 2.90 fF on ``clk`` and 2.92 fF on ``ring_clk`` (FF). The
clock-to-output delays at a 5 fF load are given below as the shortest and
longest over the bits of each port. The shortest figures come from the
min views and are the ones that the accelerator's hold checks need.

.. table:: Clock to output at 5 fF (ps, full-11)

   ===================  ============  ======  ======  ======  ======  ======  ======
   Port                 Clock         Shortest                Longest
   -------------------  ------------  ----------------------  ----------------------
   \                    \             SS      TT      FF      SS      TT      FF
   ===================  ============  ======  ======  ======  ======  ======  ======
   ``busy``             ``clk``       864.4   648.0   523.1   918.6   684.8   551.2
   ``ld_ready``         ``clk``       747.0   565.0   460.7   999.5   758.9   620.4
   ``st_valid``         ``clk``       700.2   530.2   432.7   945.5   712.1   579.9
   ``st_data``          ``clk``       657.2   497.8   405.6   832.4   619.0   496.3
   ``ring_out_valid``   ``ring_clk``  204.6   147.0   114.3   291.4   206.4   158.2
   ``ring_out_data``    ``ring_clk``  209.7   151.7   118.6   254.3   181.5   139.4
   ===================  ============  ======  ======  ======  ======  ======  ======

The long delays on ``clk`` contain the engine's clock insertion of
section 4.2. ``st_ready`` is the tightest input. Its path to
``u_stream.st_data_q`` is the engine's worst setup path at TT in run
full-11, with 251.7 ps of slack. At SS the worst setup path lies inside
the engine (``u_bank_5.data_bus_q[1]`` to
``u_feed_b.head_data_q[0][63]``, 28.9 ps, an estimate on the SRAM's
typical view).

6. Ring
=======

The engines are chained into a ring by connecting ``ring_out_valid`` and
``ring_out_data`` of each engine to ``ring_in_valid`` and
``ring_in_data`` of the next. Each engine forwards a flit for another
node on the ``ring_clk`` edge after the one that took it, so every engine
adds one cycle (10 ns) to a flit's trip around the ring. A response waits for an edge with no flit to
forward, so through traffic can delay it without limit. The host must
keep at most one request outstanding for each engine.

``ring_node_id`` sets the 5-bit ring address of the engine. It must be
static, unique on the ring and stable before ``ring_rst_n`` rises, and it
can be read back from ``NODE_ID``. A response is addressed to the source
of its request, and an engine consumes and drops any response addressed
to its own ``ring_node_id``. The node that issues requests therefore needs
an address that no engine on its ring uses. The 5-bit address leaves
room for at most 31 engines besides that node, so the 32 engines need at
least two rings.

The ring has no back-pressure and cannot refuse a flit, so every engine
on a ring must be reset together (section 7).

7. Resets
=========

Both resets are active low and may be asserted at any time without
regard to the clocks. The engine synchronizes each one in its own domain
and into the other. The rules are listed below.

.. table:: Reset rules

   =====================================  ===============================================
   Rule                                   Value
   =====================================  ===============================================
   shortest assertion of ``rst_n`` or     40 ns (4 ``ring_clk`` cycles) with both
   ``ring_rst_n``, alone or together      clocks running, at every ``clk`` rate of
                                          section 4.1
   release of ``ring_rst_n``              from a ``ring_clk`` register of the ring's
                                          reset control, within the 5 ns ring budget,
                                          on every engine of the ring together
   first flit after ``ring_rst_n`` rises  on the fourth rising ``ring_clk`` edge, and a
                                          flit presented for that edge is taken
   first core register request after      taken on the fourth rising ``ring_clk`` edge
   ``rst_n`` rises                        or later, and an earlier one may be answered
                                          with error 4
   =====================================  ===============================================

The 4-cycle length is derived in the specification, section 7.2, and the
first-flit rule was met in 800 of 800 trials with a random synchronizer
delay (run reset-sync-1). A core reset alone aborts a running command and
leaves the ring working. A ring reset alone loses the flits in flight and
lets a running command finish.

8. Scan
=======

The engine has 11 scan chains. In ``shift`` both clocks run at 10 ns with
``scan_en`` and ``test_mode`` at 1, and the clock gates are transparent.
In ``func`` both are held at 0. The chains are listed below with their
lengths. The top's chains 8 and 9 are stitched after its clock tree, in
the order of a depth-first walk of the tree, and split in the middle of
that order. The lengths are those of the routed netlists of run full-11
(release 1.3), whose chains 8 and 9 also hold the 136 spare scan flops of
the top's spare groups (specification section 10.3).

.. table:: Scan chains

   ========  ==================  ============  =====  ================================
   Chain     Ports               Clock         Flops  Content
   ========  ==================  ============  =====  ================================
   0 to 7    ``scan_in[n]``,     ``clk``       1,936  PE column n, a chain of 484 in
             ``scan_out[n]``                          each of the 4 tiles of its
                                                      tile column
   8         ``scan_in[8]``,     ``clk``       4,003  first half of the top's ``clk``
             ``scan_out[8]``                          flops in the tree's order
   9         ``scan_in[9]``,     ``clk``       4,003  second half of the top's ``clk``
             ``scan_out[9]``                          flops in the tree's order
   10        ``scan_in[10]``,    ``ring_clk``  137    every ``ring_clk`` flop
             ``scan_out[10]``
   ========  ==================  ============  =====  ================================

The SDFH scan flops of ASAP7 have only an inverting output, and each flop
takes the QN of the one before it. A flop therefore holds its chain's
input inverted once for every flop ahead of it, and a bit at ``scan_in``
appears at ``scan_out`` after as many shifts as the chain has flops,
inverted when that number is odd. Chains 0 to 7 pass data true, and
chains 8 to 10 invert it. The first stages of the synchronizers are not on
any chain.

The longest chains hold 4,003 flops, so one pattern takes 4,003 shift
cycles of 10 ns, 40.03 us, to load the next pattern while the last one
is unloaded, plus its capture cycle. The array chains (1,936 flops) and
chain 10 finish earlier and are padded at their inputs.

9. Power
========

9.1 Supply pins and points
--------------------------

The engine has one supply pair, ``VDD`` and ``VSS``, at 0.70 V nominal
(0.63 V at SS and 0.77 V at FF). Its pins are its M9 straps, given below
(full-10 LEF).

.. table:: Supply pins

   =======  =====  ======  ==========  ==========  ===================  ================
   Net      Layer  Straps  Width (um)  Pitch (um)  First centre x (um)  y (um)
   =======  =====  ======  ==========  ==========  ===================  ================
   ``VDD``  M9     15      2.2         21.6        10.76                2.151 to 402.849
   ``VSS``  M9     16      2.2         21.6        7.56                 2.151 to 402.849
   =======  =====  ======  ==========  ==========  ===================  ================

The IR analysis feeds each net at 56 supply points, taken from a bump grid
of 50 um pitch (x 25 to 325 um, y 25 to 375 um) and moved along x onto
the centre of the nearest M9 strap of the net, by at most 10.8 um. The
accelerator must deliver the nominal supply at those points or at a
denser set on the same straps. Any drop above the points belongs to the
accelerator's budget.

9.2 IR drop share
-----------------

The static drop limit of 3% per rail (21 mV) is shared between the levels,
because their drops add. The limits and the measured drops are listed
below. The top's drop is an estimate, because the SRAM power is
assumed.

.. table:: Static IR drop

   =====================================  =====  ======  ======  ======================
   Path                                   Limit  VDD     VSS     Run
   =====================================  =====  ======  ======  ======================
   tile power pins to the tile's cells    0.5%   0.388%  0.348%  full-11 (tile)
   supply points to the tile pins and     2.5%   1.712%  1.614%  full-11
   the top's cells
   supply points to any cell              3.0%   2.100%  1.961%  full-11 (own check)
   =====================================  =====  ======  ======  ======================

The engine meets its share and the sum in run full-11, with the grid of
runs/engine_ir.rst (M8 on the rows of supply points, wider M9, core M5
carried up to the SRAM row). In full-10 the top's worst drop on VDD was at the clock
buffer ``clkbuf_feed_7_2``, at (137.2, 173.1) um, and on VSS at the SRAM
of ``u_bank_3``, at (150.5, 360.7) um. In full-9 both lay at that SRAM,
with 1.628% and 1.613%.

9.3 Power
---------

Sign-off's power check gives the figures below, at TT in ``func``. They
are estimates, because the SRAM power is assumed and the switching
activity comes from a simulation without cell delays, which leaves out
glitch power. Each SRAM is counted at 6 mW on top of the 2.3 mW that its
typical Liberty view gives.

.. table:: Power

   ===========================================  ========  ==============
   Part                                         mW        Run
   ===========================================  ========  ==============
   engine, total (about 0.25 A at 0.70 V)       174.8     full-11
   top's own cells                              13.9      full-11
   of it, the top's clock network               5.7       full-11
   of it, the spare cells                       0.15      full-11
   one tile                                     5.898     full-11 (tile)
   16 tiles, as counted in the total            94.4      full-11 (tile)
   8 SRAMs, as counted in the total             66.6      full-11
   ===========================================  ========  ==============

10. Runs and checks
===================

The figures of this datasheet come from the runs below.

.. table:: Runs behind the figures

   ==============  =======  ======================================================
   Run             Commit   What it gave
   ==============  =======  ======================================================
   full-11         fe39b84  layout of both levels (release 1.3, with the top's
                            spares; the tile equal to full-10's), top views
                            (committed as ad4b1b9), Liberty tables, sign-off
                            at ad4b1b9, IR drop, power, scan chains, own checks
   release-5       ad4b1b9  hand-off folders with standalone SDCs and the
                            spare list, and ``signoff run --release`` of both
                            levels (release 1.3)
   full-10         2594e05  layout of both levels (release 1.2; the tile equal to
                            full-9's), top views (committed as 92defbb),
                            Liberty tables, sign-off at 92defbb, LVS, DRC on
                            279 of the 1,394 windows of the die, IR drop,
                            power, own checks
   release-4       92defbb  hand-off folders with standalone SDCs and
                            ``signoff run --release`` of both levels
                            (release 1.2)
   full-9          7766c5c  layout of both levels with the new tile views, top
                            views (committed as 4080ae6), Liberty tables,
                            sign-off at 4080ae6, LVS, DRC on 279 of the 1,394
                            windows of the die, IR drop, power, own checks
   release-3       4080ae6  hand-off folders and ``signoff run --release`` of
                            both levels (release 1.1)
   full-8          54ccab3  layout of both levels (the tile equal to full-6's),
                            top views of release 1.0 (committed as 0c607fd)
   model-fix-2     7766c5c  tile views from full-8's tile database
   release-2       c6b3d9f  hand-off with the min views, sign-off with the
                            release faults, tag v1.0
   engine-full-1   e8a96e8  first top layout, routed netlist of scan-1
   scan-1          e8a96e8  shift simulation of all 11 chains on the routed
                            netlists
   tile-full-3     15739ca  routed tile netlist of the scan chains
   reset-sync-1    43d9720  first flit after a ring reset
   ==============  =======  ======================================================

The following have not been run or are not covered:

* Liberty views in ``shift``.
* SRAM timing at SS and FF. The typical view serves every corner with a
  10% derate, so every path into or out of an SRAM is an estimate.
* DRC on the other 1,115 windows of the top.
* Any timing of two engines together. The ring hop limits of section 4.3
  are derived from the views.
* DRC of the engine abutting accelerator cells.

11. Conditions of use
=====================

The engine works as specified only when the accelerator meets the
following conditions.

* Every port meets the budgets, drivers and loads of section 5.1.
* ``ring_clk`` of neighbouring engines meets section 4.3.
* ``ring_node_id`` is static, unique on the ring and stable before
  ``ring_rst_n`` rises, and the requesting node has an address of its
  own.
* Every engine of a ring is reset together, and the resets follow
  section 7.
* ``clk`` and ``ring_clk`` run during every reset, and ``clk`` is at
  least as fast as ``ring_clk`` in ``func``.
* ``scan_en`` and ``test_mode`` are held at 0 in ``func``.
* The ``ld_`` source and the ``st_`` sink progress independently of each
  other, as the interface document requires in section 3.1.
* The supply reaches the M9 straps at the points of section 9.1.
* No accelerator wiring or cell lies over the engine (section 3.2).
