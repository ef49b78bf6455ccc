==============================================
Twine-LU panel factorization engine: interface
==============================================

1. Design
=========

The engine is controlled over a register ring and moves panel data over two
streams. Commands, status and pivot read-back travel as 40-bit flits on the
ring, which runs on ``ring_clk``. Panels and Schur operands enter on the
``ld_`` stream and leave on the ``st_`` stream, both 256 bits wide on
``clk``. The ``busy`` output is high while a command runs. Section 9
specifies the tile ``lu_tile`` at its ports. The arithmetic that fixes
each result bit is given in the Twine-LU specification, section 4.

2. Top ports
============

The ports of ``lu_engine`` are listed below. Inputs are sampled on the
rising edge of the clock given, and outputs change after it.

.. table:: Top ports

   ==================  ===  =====  ============  =====================================
   Port                Dir  Width  Clock         Function
   ==================  ===  =====  ============  =====================================
   ``clk``             in   1                    core clock, 800 MHz
   ``rst_n``           in   1      asynchronous  core reset, active low
   ``ring_clk``        in   1                    ring clock, 100 MHz
   ``ring_rst_n``      in   1      asynchronous  ring reset, active low
   ``ld_valid``        in   1      ``clk``       load beat offered
   ``ld_ready``        out  1      ``clk``       load beat accepted
   ``ld_data``         in   256    ``clk``       load beat
   ``st_valid``        out  1      ``clk``       store beat offered
   ``st_ready``        in   1      ``clk``       store beat accepted
   ``st_data``         out  256    ``clk``       store beat
   ``ring_in_valid``   in   1      ``ring_clk``  flit on ``ring_in_data``
   ``ring_in_data``    in   40     ``ring_clk``  incoming flit
   ``ring_out_valid``  out  1      ``ring_clk``  flit on ``ring_out_data``
   ``ring_out_data``   out  40     ``ring_clk``  outgoing flit
   ``ring_node_id``    in   5      held          ring address of this engine
   ``busy``            out  1      ``clk``       a command is running
   ``scan_en``         in   1      held          scan shift enable, 1 in ``shift``
   ``test_mode``       in   1      held          test mode, 1 in ``shift``
   ``scan_in``         in   11     ``clk``       scan chain inputs
   ``scan_out``        out  11     ``clk``       scan chain outputs
   ==================  ===  =====  ============  =====================================

Ports marked held are constant within a mode, and ``scan_en`` and
``test_mode`` are 0 in ``func``. ``ring_rst_n`` is released on a
``ring_clk`` edge (section 7). Scan chains 0 to 7 are the array chains of
PE columns 0 to 7, chains 8 and 9 the top core logic, and chain 10, on
``ring_clk``, the ring node.

3. Streams
==========

3.1 Handshake
-------------

A beat is transferred on a rising ``clk`` edge at which valid and ready are
both 1. A beat is one block row, eight FP32 values, with lane c in bits
32c+31 to 32c holding column 8b+c of block b. The engine drives
``ld_ready`` from a register, without regard to ``ld_valid`` in the same
cycle. During a load ``ld_ready`` stays 1 from the first beat to the last,
so a load takes a beat at every edge at which ``ld_valid`` is 1. Once the
engine raises ``st_valid``, it keeps ``st_valid`` and ``st_data`` stable
until the beat is transferred. ``st_data`` has no meaning while
``st_valid`` is 0.

``ld_ready`` is 0 whenever no load or Schur command is waiting for a beat,
and ``st_valid`` is 0 whenever no store or Schur result is ready. The two
streams must progress independently. The ``ld_`` source must not hold back
beats until results arrive on ``st_``, and the ``st_`` sink must not hold
back ``st_ready`` until more beats have been sent on ``ld_``.

3.2 Beat orders
---------------

The beat order of each command is given below for R rows and W columns.

.. table:: Beat orders

   ======================  =======  =====================================================
   Command                 Beats    Order
   ======================  =======  =====================================================
   load, on ``ld_``        R W/8    for block b = 0 to W/8-1, for row r = 0 to R-1, the
                                    beat (row r, block b), written to word r of bank b
   store, on ``st_``       R W/8    the same order, read from the banks
   Schur C, on ``ld_``     4R       for rb = 0 to R/8-1, for ch = 0 to 1 (one pass each),
                                    for r = 0 to 7, the beats (row 8rb+r, block 2ch) and
                                    (row 8rb+r, block 2ch+1)
   Schur result, on        4R       the same order as C
   ``st_``
   ======================  =======  =====================================================

A Schur pass takes 16 beats of C and gives 16 result beats. Results of pass
n leave while pass n+1 computes.

3.3 Back-pressure
-----------------

Either stream may stall at any beat and for any number of cycles. A low
``st_ready`` fills the 5-entry store skid buffer, after which bank reads
and passes wait. A missing ``ld_`` beat holds the pass that needs it.
Back-pressure changes only the timing and ``busy``, never the data or the
beat order.

4. Ring
=======

4.1 Flit format
---------------

All flits have the layout below.

.. table:: Flit fields

   =======  =============  ===========================================================
   Bits     Field          Content
   =======  =============  ===========================================================
   39:35    destination    node that is to consume the flit
   34:30    source         node that sent the flit
   29:28    kind           0 write request, 1 read request, 2 response, 3 error response
   27:20    address        register address, echoed in the response
   19:0     data           write data, read data, 0, or the error code
   =======  =============  ===========================================================

4.2 Node behaviour
------------------

A flit is taken on a rising ``ring_clk`` edge with ``ring_in_valid`` at 1.
The node handles it by its destination and kind as follows.

* A flit for another node is forwarded unchanged. It is on ``ring_out``,
  with ``ring_out_valid`` at 1, for the next edge after the one that took
  it.
* A request for this node (kind 0 or 1) is consumed and answered with one
  response flit. The response goes to the request's source, carries
  ``ring_node_id`` as its source and echoes the address. It has kind 2 with
  the read data (0 for a write), or kind 3 with the error code.
* A response or error flit for this node (kind 2 or 3) is consumed and
  ignored.

Forwarding has priority on ``ring_out``, so a flit for another node always
leaves one cycle after it arrives. A response that is ready waits in a
one-entry register for the first edge on which no flit for another node is
taken. The node handles one request at a time, and the host must keep at
most one request outstanding for each engine. It is busy from the edge
that takes a request up to and including the edge that moves the response
to ``ring_out``. A request for this node taken in that time is dropped
without a response and sets ``RING_STATUS.overrun``.

A ring-domain register (``NODE_ID``, ``RING_STATUS``, unmapped addresses)
is answered on ``ring_out`` for the second edge after the request was
taken, unless a flit is forwarded in between. A core register is answered
after the crossing to ``clk`` and back, within 24 ``ring_clk`` cycles of
the request when no flit is forwarded. If the core has not acknowledged
the request 16 ``ring_clk`` cycles after it was taken, the node answers
with error 5.

5. Registers
============

The register map is given below. Bits not listed read as 0, and writes to
them are ignored. A write response carries data 0.

.. table:: Register map

   ===========  ===============  ==========  =======  ===========================================
   Address      Name             Access      Domain   Content
   ===========  ===============  ==========  =======  ===========================================
   0x00         ``NODE_ID``      R           ring     [4:0] ``ring_node_id``
   0x01         ``RING_STATUS``  R, W1C      ring     [0] overrun, sticky, cleared by writing 1
   0x10         ``COMMAND``      W, R        core     command word, reads return the last accepted
                                                          command word
   0x11         ``STATUS``       R           core     engine status
   0x40 + k     ``PIVOT[k]``     R           core     [7:0] pivot row of column k, k = 0 to 63
   ===========  ===============  ==========  =======  ===========================================

Any other address is decoded in the ring domain and answered with
error 1. A write to a read-only register is answered with error 1, or
with error 4 for ``STATUS`` and ``PIVOT`` while the core is in reset, and
changes nothing. The fields of ``COMMAND`` and ``STATUS`` are given below.

.. table:: COMMAND and STATUS fields

   ===========  =====  ===================================================================
   Register     Bits   Field
   ===========  =====  ===================================================================
   COMMAND      1:0    opcode (0 load, 1 factor, 2 store, 3 Schur update)
   COMMAND      6:2    rows, R/8 - 1 for R = 8 to 256
   COMMAND      8:7    width (0 for 8, 1 for 16, 2 for 32, 3 for 64), ignored by Schur
   STATUS       0      busy
   STATUS       1      singular, set when the last factor met a zero pivot
   STATUS       7:2    first singular column, 0 when singular is 0
   STATUS       8      rejected, set when the last command write was invalid
   ===========  =====  ===================================================================

``COMMAND`` reads 0 after a core reset and otherwise returns the word of
the last accepted command. A write answered with error 2, 3 or 4 leaves it
unchanged.

6. Commands
===========

6.1 Commands and their outcome
------------------------------

A command starts when ``COMMAND`` is written. The commands are listed
below. ``busy`` rises in the first ``clk`` cycle of a command and falls
after the event in the last column, so the ``clk`` cycles with ``busy``
high measure the command. ``busy`` is 0 by the eighth ``clk`` edge after
the last ``ld_`` beat of a load, and by the fourth after the last ``st_``
transfer of a store or Schur update.

.. table:: Commands

   ======  ======  ==========================================================  ==========================
   Opcode  Name    Effect                                                      ``busy`` falls after
   ======  ======  ==========================================================  ==========================
   0       load    takes R W/8 beats on ``ld_`` into banks 0 to W/8-1          the last bank write
   1       factor  factors the R x W panel in place, writes ``PIVOT[0]`` to    the last bank write
                   ``PIVOT[W-1]`` and ``STATUS[7:1]``
   2       store   sends R W/8 beats on ``st_`` from the banks                 the last ``st_`` transfer
   3       Schur   takes 4R beats of C on ``ld_``, sends 4R beats of           the last ``st_`` transfer
                   C - L U on ``st_``, with K = W = 32 and banks unchanged
   ======  ======  ==========================================================  ==========================

After a factor the banks hold L below the diagonal, with its unit diagonal
implied, and U on and above it. An accepted factor clears ``STATUS[7:1]``
at its start. ``PIVOT[k]`` for k of W and above keep their values. The
response to an accepted command write is sent after the core has started
the command, so ``busy`` has risen before the response leaves.

The outcome of a ``COMMAND`` write is given below.

.. table:: Outcome of a COMMAND write

   ==================================  =========  ========================================
   Condition                           Response   Effect
   ==================================  =========  ========================================
   valid, engine idle                  kind 2     command starts, ``STATUS[8]`` cleared
   a command is running, whatever the  error 2    nothing changes
   fields
   factor with R below W               error 3    ``STATUS[8]`` set, nothing else changes
   core in reset                       error 4    nothing changes
   no acknowledge from the core        error 5    unknown, read ``STATUS``
   ==================================  =========  ========================================

Opcode and fields are otherwise always valid. Load, store and Schur
accept any R, and load and store accept R below W.

6.2 Error codes
---------------

The error codes returned in the data field of a kind 3 response are listed
below.

.. table:: Error codes

   ====  ==========================================================================
   Code  Meaning
   ====  ==========================================================================
   1     address not mapped, or write to a read-only register
   2     ``COMMAND`` written while a command runs
   3     invalid command (factor with R below W)
   4     core register accessed while the core is in reset
   5     time-out, the core did not acknowledge within 16 ``ring_clk`` cycles
   ====  ==========================================================================

6.3 Status, pivots and busy
---------------------------

``STATUS[0]`` is ``busy`` as the core sees it when the read reaches it.
``PIVOT[k]`` holds the row chosen for column k by the last factor. The
pivot flops are data and are not reset, so their value before the first
factor is undefined. A tie in the search goes to the lowest row, and a
zero pivot leaves ``PIVOT[k]`` at k.

7. Resets
=========

7.1 Lengths and release
-----------------------

Both resets are asserted asynchronously. Each must be held for at least 40
ns (4 ``ring_clk`` cycles) with both clocks running, alone or together, at
any ``clk`` rate from the ``ring_clk`` rate up, as derived in the
specification, section 7.2. ``ring_rst_n`` must be released from a
``ring_clk`` register of the ring's reset control, within the ring port
budget, because the whole ring is reset together.

No flit may reach the node before the fourth rising ``ring_clk`` edge
after ``ring_rst_n`` rises. The first stage of the node's two-stage reset
synchronizer may miss the first edge, and a flit presented for the fourth
edge is taken in either case. After
``rst_n`` rises, a core-register request taken on the fourth ``ring_clk``
edge or later is handled. One taken earlier may be answered with error 4,
and then it has no effect.

7.2 What each reset does
------------------------

No port accepts a transfer while the logic behind it is in reset. The
effect of each reset is given below.

.. table:: Reset effects

   ===============================  ===============================================================
   Reset                            Effect
   ===============================  ===============================================================
   ``rst_n`` alone                  aborts the running command, ``busy``, ``ld_ready`` and
                                    ``st_valid`` go to 0, the store skid buffer empties,
                                    ``STATUS`` and ``COMMAND`` read 0 afterwards, the banks
                                    and ``PIVOT`` flops keep their contents (an aborted
                                    command may have updated part of a panel), core-register
                                    requests get error 4, the ring registers answer and
                                    forwarding goes on
   ``ring_rst_n`` alone             flits in flight and a pending request are lost without a
                                    response, ``ring_out_valid`` goes to 0, ``ring_in`` is
                                    ignored, ``RING_STATUS`` is cleared, a running command
                                    goes on to its end with its streams, and the next
                                    ``STATUS`` read returns the current value
   both                             both effects, and the engine is idle afterwards
   ===============================  ===============================================================

``ld_ready`` falls with ``rst_n``, so no ``ld_`` beat is taken at an edge
where ``rst_n`` is low. ``st_valid`` and ``ring_out_valid`` are 0 from the
first edge of their clock after their reset falls. Each stays 0 until its
domain has been released and has a beat or flit to send.

8. Requests that meet
=====================

The outcome wherever two requests can meet on one register, stream or
resource is given below. Where the order is free, either outcome listed is
correct.

.. table:: Meeting requests

   ==========================================  =========================================================
   Case                                        Outcome
   ==========================================  =========================================================
   ``COMMAND`` write while busy                error 2, the running command is not disturbed
   ring access during a core reset             core registers get error 4 and are not accessed, ring
                                               registers are answered, forwarding goes on
   core reset while a core-register request    error 4 and never a success when the ring domain sees
   is in the crossing                          the reset before the core's acknowledge, otherwise the
                                               normal response. A success to a ``COMMAND`` write
                                               means the command started and ``busy`` rose, and the
                                               reset aborts it
   ring reset while a core-register request    no response, and the request takes effect if it had
   is in the crossing                          reached the core, so the order is free. The next
                                               request is answered with current data
   request for this node while one is          dropped without a response, ``RING_STATUS.overrun``
   handled or its response waits               set until cleared by a write of 1. ``RING_STATUS`` is
                                               read and cleared at the edge that takes its request,
                                               so a request dropped on a later edge sets overrun
                                               after the read or clear
   own response and a flit to forward on the   the flit is forwarded first, and the response waits
   same cycle                                  for the first free cycle
   store stalled in mid-pass                   up to 5 beats wait in the skid buffer, bank reads stop
                                               against credits, no beat is lost, repeated or reordered
   Schur update with a stall of any length on  passes wait, results and their order are unchanged,
   ``ld_`` or ``st_``                          ``busy`` lasts longer
   ``STATUS`` or ``PIVOT`` read while a        returns the current flops, so the order against the
   command runs                                running command is free
   ``COMMAND`` read while a command runs       returns the word of the running command
   ``ld_`` beat offered with no load or        not taken, ``ld_ready`` stays 0
   Schur command running
   ==========================================  =========================================================

9. Tile interface
=================

9.1 Tile ports
--------------

The ports of ``lu_tile`` are listed below. Pins on opposite edges are
matched, so bit n of an ``_out_`` port lies opposite bit n of the
corresponding ``_in_`` port.

.. table:: Tile ports

   ==============  ===  =====  =====  =====================================================
   Port            Dir  Edge   Width  Bits
   ==============  ===  =====  =====  =====================================================
   ``a_in_data``   in   west   32     [15:0] PE row 0, [31:16] PE row 1, BF16
   ``a_in_tag``    in   west   6      [2:0] PE row 0, [5:3] PE row 1
   ``a_out_data``  out  east   32     as ``a_in_data``, two cycles later
   ``a_out_tag``   out  east   6      as ``a_in_tag``, two cycles later
   ``b_in_data``   in   north  32     [15:0] PE column 0, [31:16] PE column 1, BF16
   ``b_in_tag``    in   north  6      [2:0] PE column 0, [5:3] PE column 1
   ``b_out_data``  out  south  32     as ``b_in_data``, two cycles later
   ``b_out_tag``   out  south  6      as ``b_in_tag``, two cycles later
   ``d_in_data``   in   north  64     [31:0] PE column 0, [63:32] PE column 1, FP32
   ``d_out_data``  out  south  64     as ``d_in_data``
   ``col_ctrl``    in   north  4      [0] drain shift, [1] pipeline enable,
                                      [2] accumulator enable, [3] drain enable
   ``clk``         in   north  1      core clock
   ``rst``         in   north  1      synchronous reset, active high
   ``scan_en``     in   north  1      scan shift enable
   ``test_mode``   in   north  1      test mode
   ``scan_in``     in   north  2      chain of PE column 0 and 1
   ``scan_out``    out  south  2      chain of PE column 0 and 1
   ==============  ===  =====  =====  =====================================================

A tag has three bits: [0] valid, [1] select (1 for accumulator 1) and [2]
last.

9.2 PE timing
-------------

PE (r, c) is the PE in row r and column c of the tile. Its operand
registers take A from the west (``a_in`` lane r for c = 0, the A register
of PE (r, 0) for c = 1) and B from the north in the same way. The A
registers of column 1 drive ``a_out`` and the B registers of row 1 drive
``b_out``.

A PE forms its operation from its registered operands. The operation is
valid when both tags are valid, selects accumulator 1 when both select
bits are 1, and is last when both last bits are 1. An operation whose
operands are in the operand registers after edge E writes its accumulator
at edge E+3. Two operations on one accumulator must be at least two cycles
apart, because there is no bypass.

A last operation swaps the selected accumulator with its drain register.
The drain register takes the new sum (or the old accumulator value when
the operation is not valid), and the accumulator takes the old drain
value. A last operation that is not valid is a swap only.

9.3 Drain chain and enables
---------------------------

The drain chain of PE column c runs from ``d_in`` lane c through drain 0
and drain 1 of PE (0, c), then drain 0 and drain 1 of PE (1, c), to
``d_out`` lane c. At an edge with ``col_ctrl[0]`` and ``col_ctrl[3]`` set,
every drain register takes its predecessor. A shift and a swap must not
meet on one register at one edge.

Each ``col_ctrl`` bit acts on the ``clk`` edge at which it is sampled,
like a data input. The registers that each enable holds when it is clear
are listed below.

.. table:: Clock enables

   ===========  ================================================================
   Enable       Registers held when clear
   ===========  ================================================================
   ``[1]``      operand, tag, product and loop stage 1 registers
   ``[2]``      accumulators and loop stage 2 control
   ``[3]``      drain registers
   ===========  ================================================================

An edge that completes a swap needs ``col_ctrl[2]`` set. The swap opens
the drain registers' gate itself, so ``col_ctrl[3]`` may be clear at that
edge. An operation whose write edge falls while ``rst`` is set is dropped,
with no accumulator write and no swap. While ``rst`` is set, all enables
are forced on inside the tile.
``rst`` clears only control state, that is the valid and last bits of the
tags in all stages. Accumulators, drain registers and operand data are
not reset. ``scan_out`` carries the chains once the flow has stitched
them.
