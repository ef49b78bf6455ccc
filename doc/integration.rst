======================================================
Twine-LU panel factorization engine: integration notes
======================================================

1. Design
=========

The engine ``lu_engine`` is a hardened block of about 340 x 430 um in
ASAP7. It contains 16 instances of the hardened tile ``lu_tile`` and eight
``fakeram7_256x256`` SRAMs. The block routes signals on M1 to M7 and
carries power on M8 and M9. It runs its core at 800 MHz and its register
ring at 100 MHz. Its ports, registers and protocols are specified in the
Twine-LU interface document, and its design in the Twine-LU specification.

2. Views
========

The Makefile builds the views from a checkout with the installed tools
(target ``views``). The views handed over are listed below.

.. table:: Hand-off views

   ===================  =========================================  ==========================
   View                 Content                                    Corners or modes
   ===================  =========================================  ==========================
   GDS                  ``lu_engine`` with the tiles, and          one
                        ``lu_tile`` alone
   LEF                  abstracts of ``lu_engine`` and             one
                        ``lu_tile``, pins, obstructions, the
                        tile's reserved M6 bands
   Liberty              timing models of both levels               SS, TT, FF
   netlist              final Verilog netlists of both levels,     one
                        scan chains stitched
   SPEF                 parasitics of both levels                  SS with maximum RC, FF
                                                                   with minimum RC
   SDC                  constraints of both levels                 ``func``, ``shift``
   slice plan           planned slot of every slice register and   one
                        its placement report
   scan chains          order and length of each chain             one
   ===================  =========================================  ==========================

The SRAMs appear in the GDS as references to ``fakeram7_256x256``. The kit
ships that macro as an abstract, so its layout is not part of the
hand-off. The SRAM timing in all views comes from a typical-only model
with a 10% derate and is an estimate.

3. Pins
=======

Signal pins sit on two edges of the block, grouped as below. Power is
reached only through the M9 straps (section 7).

.. table:: Pin placement

   =====  =====  =====  ==============================================================
   Edge   Layer  Pins   Ports
   =====  =====  =====  ==============================================================
   south  M5     543    ``ld_valid``, ``ld_ready``, ``ld_data``, ``st_valid``,
                        ``st_ready``, ``st_data``, ``clk``, ``rst_n``, ``busy``,
                        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   west   M4     89     ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
                        ``ring_out_data``, ``ring_node_id``, ``ring_clk``,
                        ``ring_rst_n``
   =====  =====  =====  ==============================================================

The north and east edges have no signal pins. The SRAM row lines the north
edge and the stream logic the south edge, so the accelerator's panel
traffic should arrive from the south and its ring from the west.

4. Clocks
=========

The clocks and the relationships that the engine assumes are given below.

.. table:: Clocks

   ============  =======  =======  =============================================
   Clock         func     shift    Source and relationship
   ============  =======  =======  =============================================
   ``clk``       800 MHz  100 MHz  accelerator core clock tree
   ``ring_clk``  100 MHz  100 MHz  accelerator ring clock, unrelated to ``clk``
   ============  =======  =======  =============================================

No phase or frequency relationship between the two clocks is needed. In
``func``, ``clk`` must run at least as fast as ``ring_clk``, so that a core
register access finishes within the ring node's time-out of 16
``ring_clk`` cycles. The engine's clock insertion delay is part of its
Liberty view. The accelerator balances its clock at the engine's ``clk``
pin against that view, because the port budgets are counted from the
mean clock arrival at the engine's port registers.

5. Resets
=========

Both resets are active low and may be asserted at any time without regard
to the clocks. The engine synchronizes each one internally. The sequencing
rules are these:

#. Hold each reset low for at least 40 ns (4 ``ring_clk`` cycles) with
   both clocks running, at power-up and at any later reset.
#. Reset the whole ring together, and release ``ring_rst_n`` from a
   ``ring_clk`` register, within the 5 ns ring port budget.
#. Present no flit to the engine before the third rising ``ring_clk``
   edge after ``ring_rst_n`` rises. A flit for that edge is taken.
#. Send core register requests (``COMMAND``, ``STATUS``, ``PIVOT``) from
   the fourth ``ring_clk`` edge after ``rst_n`` rises. Earlier requests may
   be answered with error 4.

Either reset may be asserted alone. A core reset aborts a running command
and leaves the ring working, and a ring reset loses flits in flight and
leaves a running command to finish.

6. Scan
=======

The engine has 11 scan chains on ``scan_in[10:0]`` and ``scan_out[10:0]``.
Chains 0 to 7 run through the tiles, one per PE column. Chains 8 and 9
cover the top's core logic on ``clk``, and chain 10 covers the ring node on
``ring_clk``. For shift, both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The clock gates are transparent while ``scan_en`` is
1. The scan flops have only an inverting output, so data inverts at every
flop of a chain, and the chain list of the views gives the order and
length of each chain. The first stages of the synchronizers are not on any
chain. The chain lengths of the routed engine are given below (runs
tile-full-3 and engine-full-1).

.. table:: Scan chain lengths

   ========  ======================================  =====
   Chains    Content                                 Flops
   ========  ======================================  =====
   0 to 7    two tile chains of 484 in each of the   1,936
             four tiles of a tile column
   8         south half of the top's ``clk`` flops   3,935
   9         north half of the top's ``clk`` flops   3,935
   10        every ``ring_clk`` flop                 137
   ========  ======================================  =====


7. Power
========

The engine has one supply pair, ``VDD`` and ``VSS``, with its pins on its
M9 straps. The static drop of 3% per rail is counted from supply points on
those straps at a 50 um pitch, which is the bump pitch assumed for this
engine. The drop is shared out inside the engine as below.

.. table:: IR drop share

   ==========================================================  =====
   Path                                                        Share
   ==========================================================  =====
   supply points to the tile pins and the top's cells          2.5%
   tile power pins to the tile's cells                         0.5%
   supply points to any cell of the engine                     3.0%
   ==========================================================  =====

The accelerator must deliver the nominal supply at those points, at the
50 um pitch or denser. Any drop above the points belongs to the
accelerator's budget. Each SRAM is counted at 6 mW. The engine's
power on the sustained workload is reported with its sign-off run.

8. Port timing
==============

Port budgets count from the mean clock arrival at the engine's port
registers. The budgets that the accelerator must meet are given below.

.. table:: Port budgets

   ============================  ============  ============  ===========
   Ports                         Input delay   Output delay  Mode
   ============================  ============  ============  ===========
   ``ring_`` ports               0 to 5 ns     0 to 5 ns     ``func``
   all other ports               0 to 0.56 ns  0 to 0.56 ns  ``func``
   every port                    0 to 5 ns     0 to 5 ns     ``shift``
   ============================  ============  ============  ===========

Input delay is the time from the clock edge to the input's arrival at the
pin, and output delay the time that the accelerator needs after the pin.
Each input is driven by a BUFx4_ASAP7_75t_L or a stronger driver, and each
output sees at most 5 fF. The crossings between the two clocks and the
reset inputs are bounded inside the engine and need no constraint outside.

9. Integrator's obligations
===========================

The engine works as specified only when the accelerator meets the
following conditions.

* ``ring_node_id`` is static, unique on the ring, and stable before
  ``ring_rst_n`` rises.
* The ring is reset as a whole, and no flit reaches the engine before the
  third ``ring_clk`` edge after ``ring_rst_n`` rises.
* ``clk`` and ``ring_clk`` run during every reset, and ``clk`` is at least
  as fast as ``ring_clk`` in ``func``.
* ``scan_en`` and ``test_mode`` are held at 0 in functional operation.
* The ``ld_`` source and the ``st_`` sink progress independently of each
  other, as stated in the interface document, section 3.
* The port budgets, drivers and loads of section 8 are met.
* The supply reaches the M9 straps at the points of section 7.
* No accelerator wiring crosses the engine, whose M1 to M9 are in use.
