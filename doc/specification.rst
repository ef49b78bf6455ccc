==================================================
Twine-LU panel factorization engine: specification
==================================================

1. Design
=========

Twine-LU factors one FP32 panel of up to 256 rows by 64 columns with
partial pivoting. It is one of 32 engines in an HPC accelerator and is
hardened in ASAP7 at 800 MHz (1.25 ns) in two levels. The tile ``lu_tile``
is a 2x2 group of processing elements (PEs), hardened once and placed 16
times. The top ``lu_engine`` holds the tiles, eight SRAM banks and all
control. The array is 8 PE rows by ``COLUMNS`` PE columns. ``COLUMNS`` is
8, which gives a 4x4 grid of tiles and 64 multiply-accumulates a cycle.
The requirements accept 6 to 8 columns.

Commands arrive as register writes over a ring on its own clock. Panels
are loaded and stored through two 256-bit valid/ready streams on the core
clock. The ports, the registers and the outcomes that a testbench can
observe are specified in the Twine-LU interface document. The names below
are fixed, and the limits, constraints and scripts use them.

.. table:: Fixed names

   ==============  ====================================================
   Item            Names
   ==============  ====================================================
   levels          ``lu_tile`` (instances ``u_tile_R_C``, tile row R north
                   to south, tile column C west to east), ``lu_engine``
   clocks          ``clk`` (core, 1.25 ns), ``ring_clk`` (ring, 10 ns)
   modes           ``func``, ``shift`` (scan shift, both clocks 10 ns)
   resets          ``rst_n`` (core), ``ring_rst_n`` (ring), active low
   top prefixes    ``ld_``, ``st_``, ``ring_``, ``scan_``
   tile prefixes   ``a_in_``, ``a_out_``, ``b_in_``, ``b_out_``,
                   ``d_in_``, ``d_out_``, ``col_``
   ==============  ====================================================

2. Function and data flow
=========================

2.1 Panels and recursion
------------------------

A panel has R rows and W columns. W is 8, 16, 32 or 64, and R is a
multiple of 8 from W to 256. The commands are load, factor, store and
Schur update. Factor overwrites the panel in the banks with L below the
diagonal (unit diagonal implied) and U on and above it, and records one
pivot row per column.

The sequencer runs the recursion iteratively with a three-level stack for
nodes of 64, 32 and 16 columns. A node at column c0 of width w and half
width h = w/2 factors its left half, solves the triangular block
U12 = L11^-1 A12 in rows c0 to c0+h-1 of the right half, applies
A22 -= L21 U12 to rows c0+h to R-1 of the right half, and factors its
right half. Nodes have no swap step, because the row swap of a leaf covers
all W columns, including the right half and the columns already factored.

An eight-column leaf is factored column by column. For column k the engine
searches rows k to R-1 of column k for the largest magnitude, with a tie
going to the lowest row, and records the row p in PIVOT[k]. Rows k and p
are then swapped across all W columns. The reciprocal r of the pivot is
formed, the column below the pivot is scaled by r, and a rank-one update
is applied to the remaining columns of the leaf.

A zero pivot is recorded as the first singular column if none was recorded
before. Its column is left unscaled, its rank-one update is skipped, and
factoring goes on with the next column.

2.2 Array, passes and drain
---------------------------

All updates run on the array, which is output-stationary. Each PE
registers its A and B operands and passes them east and south, so operands
skew by one cycle per PE, cross a tile in two cycles and hop between tiles
in one. Each PE multiplies two BF16 operands exactly and adds the product
to one of its two FP32 accumulators. The accumulators alternate cycle by
cycle, which lets each accumulator's loop close in two cycles.

A pass computes one block of outputs in the accumulators. Three shapes are
used:

* 8 rows by 16 columns when the update is 16 or more columns wide.
  Accumulator 0 takes column j and accumulator 1 column j+8, and each A
  operand is held for two cycles.
* 16 rows by 8 columns when the update is narrower than 16 columns.
  Accumulator 0 takes row i and accumulator 1 row i+8, and each B operand
  is held for two cycles.
* 8 rows on one accumulator for the rank-one update in a leaf, because the
  scale unit delivers one element a cycle.

The A feeder negates L, and each output is computed as
round(round(C - l0 u0) - l1 u1 ...) in increasing k order. Operands carry a
tag whose last bit marks the final k of a pass.

Each PE holds two drain registers, one per accumulator, so the drain chain
of a PE column is 16 registers deep. Before a pass the drain registers hold
C. When the last tag arrives, each accumulator swaps with its own drain
register. The results then leave on the chain towards the south while C
for the next pass enters from the north. The chain holds still during its
column's swap window and shifts 16 times under the shift enable of the
column broadcast, one beat of eight lanes a shift.

2.3 Schur update command
------------------------

The Schur update C -= L U is the throughput case. L is R x 32 in banks 0 to
3, U is 32 x 32 in rows 0 to 31 of banks 4 to 7, and C is R x 32. These do
not fit in the banks together, so C enters on ``ld_`` and the results
leave on ``st_``, both in pass order. A pass covers 8 rows and 16 columns,
so a 256-row update takes 64 passes of 64 cycles (32 values of k on each
accumulator). The bank and stream traffic of one pass is given below.

.. table:: Traffic in one 64-cycle pass

   =========================  ===================  ============
   Traffic                    Source or sink       Accesses
   =========================  ===================  ============
   A lanes (rows of L)        banks 0 to 3         8 reads each
   B lanes (rows of U)        two of banks 4 to 7  32 reads each
   C in                       ``ld_`` stream       16 beats
   results out                ``st_`` stream       16 beats
   =========================  ===================  ============

Results of one pass leave on the drain chain while the next pass computes,
so passes run back to back. The cycle count of a 256 x 32 by 32 x 32
update is derived below.

.. table:: Schur update cycles at 8 columns

   ==================================================  ===========
   Part                                                Cycles
   ==================================================  ===========
   64 passes of 64 cycles                              4,096
   fill and skew of A and B across the array           14
   PE pipeline (multiply and two loop stages)          3
   drain of the last pass                              16
   output path to ``st_``                              about 6
   total                                               about 4,140
   requirement                                         4,600
   ==================================================  ===========

A stall of any length on either stream, at any point of the update, only
delays it. The last step of a pass, whose last tag swaps each accumulator
with its drain register, waits until the 16 shifts of the previous phase
are done. By then the previous results have left the chain for the store
path and the next C has entered it. The chain shifts only when a store
credit is free and, where C is due, the C beat is in the load stage. The
results are bit-exact for any stall pattern, and without stalls the passes
still run back to back.

At 6 columns the update is mapped transposed. The 8 PE rows then hold 8
columns of C and each PE column holds two rows of C, one per accumulator.
A pass covers 12 rows by 8 columns, and 22 row groups by 4 column groups
give 88 passes of 64 cycles, that is 5,632 cycles. With the same overhead
of about 40 cycles the update takes about 5,670 cycles against the
accepted 6,200.

2.4 Pivot turnaround
--------------------

Pivot turnaround is counted from the last row of a column entering the
pivot search to the first scaled element entering the array. It lies on the
dependency between recursion halves and is at most 24 cycles without
contention.

The search snoops the write-back stream of the previous rank-one update
and needs no bank reads. It breaks ties by row address, because write-back
order is not address order, and captures the whole word of the leading
candidate, so the pivot row's B operands are in hand when it ends. The
first rank-one pass is preloaded during the search in the rows' order
before the swap. The swap is applied at write-back by address (physical
row k is written to address p and row p to address k), and the scaled
column value is merged into each word there. The other banks swap rows k
and p in the background through one shared holding register. The first
column of a leaf has no update in flight, and its search reads the bank.

The steps are given below in ``clk`` edges, as the RTL takes them. Later
elements follow one a cycle, which matches the one-cycle skew between PE
rows.

.. table:: Pivot turnaround

   ==============================================================  ======
   Step                                                            Cycles
   ==============================================================  ======
   last compare of the search, pivot to the reciprocal unit        1
   reciprocal (table, four multiplies of 3 cycles, pack)           13
   scale of the first element (operand, products, sum, rounding)   4
   BF16 conversion and negate, A lane register at the array edge   2
   turnaround, the largest over the columns of a 256 x 64 panel    20
   margin                                                          4
   limit                                                           24
   ==============================================================  ======

3. Units and planned sizes
==========================

One module is one file. SRAMs, clock gates and synchronizers sit behind the
wrappers ``lu_sram``, ``lu_clock_gate`` and ``lu_sync``. The units and
their planned sizes are listed below.

.. table:: Units and planned cell counts

   ===================================================  ============================  =====  =======  ==================
   Unit                                                 Module                        Level  Planned  At first synthesis
   ===================================================  ============================  =====  =======  ==================
   processing element (4 a tile)                        ``lu_pe``                     tile   5,000    3,067 to 3,078
   hop hold cells and tile clock gates                  ``lu_tile``                   tile   1,500    13
   recursion sequencer and core register decode         ``lu_sequencer``              top    2,000    2,992
   bank controller, SRAM wrapper (8), swap register     ``lu_bank``, ``lu_sram``      top    3,600    797
   A feeder (8 lanes, bank select, BF16, negate, skew)  ``lu_feed_a``                 top    2,800    5,468
   B feeder and C preload (8 lanes)                     ``lu_feed_b``                 top    2,000    6,691
   write-back (deskew, row packing, swap by address)    ``lu_writeback``              top    1,500    7,124
   pivot search and pivot flops (64 x 8 bits)           ``lu_pivot``                  top    1,300    3,495
   FP32 reciprocal and scale (one multiplier)           ``lu_recip``                  top    1,800    5,770
   streams and 5-entry store skid buffer                ``lu_stream``                 top    2,500    4,652
   ring node, registers and clock crossing              ``lu_ring``, ``lu_ring_cdc``  top    800      1,135
   spine, lane and capture registers                    ``lu_engine``                 top    1,200    37
   tile total                                                                         tile   21,500   12,303
   top total at synthesis                                                             top    19,500   38,161
   SRAM input hold cells after the clock tree                                         top    4,300    not yet built
   ===================================================  ============================  =====  =======  ==================

The measured column counts mapped cells before the scan swap. The tile
figure is from run tile-place-2 and the top's from run unit-count-1, a
synthesis of the top with each unit kept as its own module (lu_engine
counts its own cells only, since the lane and capture registers sit in the
feeders). The first flat synthesis of the top (run engine-place-0) gave
44,159 cells, before the stream's data registers were gated.

The requirements' cell counts (22,000 a tile, 16,000 for the top) are
estimates. The planned sizes follow the trial synthesis, with ``COLUMNS``
at 8: the tile at about 12,300 cells and the top at about 38,200 cells at
synthesis, plus the SRAM input hold cells of the plan (about 4,300). The
top measured 36,639 cells at synthesis on the frozen RTL (engine-full-1)
and 36,851 after the one-gate-level and store-path changes (run rtl-1,
yosys ``stat``). The tile comes out at 12,303. The reciprocal's shared 27 x 27 multiplier, the write-back's
16-entry scaled-value buffer and lane merge, and the feeders' lane
buffers are the main excess over the plan. The engine totals
16 x 12,303 + 38,161 = 235,009 cells at synthesis, against the planned
368,000. At 6 columns it would total about 184,000 (12 tiles, and a top estimated
at 36,000 with two lanes fewer), further from the plan, so ``COLUMNS`` stays at 8.

The PE has a multiply stage (8x8 significand product and exponent sum)
followed by the two-stage accumulate loop. The reciprocal unit has one
multiplier for the Newton steps and the scale. A multiply takes three
cycles: an operand register, three partial products of 27 x 9 bits, and
their sum. The unit returns a reciprocal 13 cycles after its pivot and a
scaled element 4 cycles after each operand, the last cycle packing or
rounding the result.

4. Formats and arithmetic
=========================

The RTL matches these rules bit for bit. The reference model
(model/lu_model.py) implements them, and model/gen_cases.py writes the
vectors in tests/cases/ from it. FP32 is IEEE binary32, and BF16 is the
upper 16 bits of a binary32 pattern. All panel values and intermediate
results must stay below 2^127 in magnitude. Infinities, NaNs and exponent overflow
lie outside this operating range, and the output for them is not
specified.

4.1 Conversion, products and sums
---------------------------------

#. Input flush. An FP32 or BF16 operand read by an operation is flushed
   first. A subnormal (exponent field 0, fraction not 0) reads as a zero of
   the same sign.
#. FP32 to BF16. The flushed pattern x is rounded to nearest even on its
   lower 16 bits, ``bf = (x + 0x7FFF + ((x >> 16) & 1)) >> 16``. A zero
   stays a zero of its sign. The A and B feeders both use this conversion.
#. Negate. The A feeder sends -bf16(l) by inverting the BF16 sign bit, so a
   zero becomes the zero of the other sign.
#. Product. For BF16 operands a and b with 8-bit significands ma and mb
   (hidden one included, 128 to 255) and biased exponents ea and eb, the
   product has sign sa xor sb and value
   (ma/128)(mb/128) 2^(ea+eb-254), held exactly. If either operand is zero
   the product is a zero of sign sa xor sb. A product of magnitude below
   2^-126 is flushed to a zero of sign sa xor sb.
#. Accumulate. The PE computes acc + P exactly and rounds once to a 24-bit
   significand, to nearest even, with an unbounded exponent. If the
   rounded magnitude is below 2^-126, the result is a zero with the sign
   of the exact sum. An exact zero sum is +0, except that (-0) + (-0) is
   -0. The PE never produces a subnormal.
#. Scale. The FP32 multiply a r is rounded once to a 24-bit significand,
   to nearest even, with an unbounded exponent and the same input flush,
   and a result below 2^-126 in magnitude becomes a zero of the product's
   sign.

4.2 Reciprocal
--------------

The reciprocal is defined for a normal pivot p with sign s, biased exponent
e and 24-bit significand M = 2^23 + fraction. A zero pivot is never sent to
the reciprocal unit.

#. Table. The index is i = fraction[22:16]. The table holds
   T[i] = floor(2^16 / (2i + 257) + 0.5), which is the 8-bit estimate of
   1/(1 + (2i+1)/256) in Q0.8. T[0] is 255 and T[127] is 128.
#. Fixed point. With F = 26, m = M << 3 and y0 = T[i] << 18, both in
   Q1.26.
#. Newton steps. Two steps are made, each as
   ``p = (m * y) >> 26``, ``t = (2 << 26) - p``, ``y = (y * t) >> 26``,
   in unsigned integers with floor shifts.
#. Normalization. y2 lies between 0.49 and 1.0. With n the bit position
   of its leading one, the significand is ``sig24 = y2 >> (n - 23)`` (floor) and
   the biased exponent is er = 254 - e - (26 - n). If er is below 1, the
   result is a zero of sign s. An exhaustive run over all 2^23 fractions
   gives n = 25 in every case, so sig24 is y2 >> 2 and er is 253 - e.
#. Result. The reciprocal is {s, er[7:0], sig24[22:0]}.

4.3 Accumulation order
----------------------

Each element is accumulated in increasing k, written t below, and any
schedule that keeps this order gives the same bits. acc(u, P) denotes the
accumulate rule, and bf16 the conversion rule, of section 4.1.

* In leaf column k, each row i > k after the swap stores l_i = a[i][k] r
  (scale rule) in a[i][k]. For each column j from k+1 to the end of the
  leaf, a[i][j] = acc(a[i][j], -bf16(l_i) bf16(a[k][j])).
* In the triangular solve of a node (c0, w, h), for rows i from c0 to
  c0+h-1 and each column j of the right half, u starts as a[i][j] and for
  t from c0 to i-1 becomes acc(u, -bf16(a[i][t]) bf16(u[t][j])), with
  u[t][j] already final.
* In the Schur update of a node, for rows i from c0+h to R-1 and each
  column j of the right half, a[i][j] is accumulated over t from c0 to
  c0+h-1 with -bf16(a[i][t]) bf16(a[t][j]).
* In the Schur command, each element of C is accumulated over t from 0 to
  31 with -bf16(L[i][t]) bf16(U[t][j]), starting from C. L[i][t] is lane t mod 8
  of word i in bank t/8, and U[t][j] is lane j mod 8 of word t in bank
  4 + j/8. The banks are not written.

The pivot search compares magnitudes after the input flush, so a
subnormal candidate counts as zero.

5. Memories
===========

Each bank is one ``fakeram7_256x256`` behind ``lu_sram``. The macro holds
256 words of 256 bits and measures 33.25 x 84 um. Its pins lie on its west
edge on M4, and its obstruction covers M1 to M4 only. Bank n holds columns
8n to 8n+7, word r holds row r, and lane c of a word (bits 32c+31 to 32c)
holds column 8n+c. Read data is returned one cycle after the address, and
a write replaces the word.

The banks are single-port. The bank controller gives each pass a fixed
slot schedule, so A, B, preload, write-back, swap and stream accesses
never meet on one bank in one cycle. The pivot indices sit in 64 flops of
8 bits in ``lu_pivot``, not in the banks.

The macro comes with one typical Liberty view only. Timing paths into and
out of a bank carry a 10% derate in addition to the 5% OCV, and all SRAM
timing figures in this document and in runs/ are estimates. Bank read
data is registered in the north band. The SRAM input hold is repaired
after the clock tree with about 4,300 cells in the north band and the pin
channels.

6. Clocks
=========

The engine has two unrelated clocks, listed below with their periods in
each mode.

.. table:: Clocks

   ============  ============  ===========  ====================================
   Clock         ``func``      ``shift``    Reaches
   ============  ============  ===========  ====================================
   ``clk``       1.25 ns       10 ns        tiles, banks, feeders, streams, core
   ``ring_clk``  10 ns         10 ns        ring node and its end of the crossing
   ============  ============  ===========  ====================================

Setup uncertainty is 38 ps and hold uncertainty 8 ps on both clocks. Timing
uses 5% OCV, early and late, on cells and nets, at the SS corner (0.63 V,
100 C) for setup and at SS and FF (0.77 V, 0 C) for hold.

Ring commands cross to the core through a toggle handshake in
``lu_ring_cdc``. The data is held stable while the toggle passes through a
two-flop ``lu_sync``, and the acknowledge and response return the same
way. The constraints bound each crossing with a maximum delay that ignores
clock latency, and exclude it from hold.

The node answers a core register only after the core acknowledges it. Once
the core reset is seen in the ring domain, the crossing answers the request
in hand with error 4 and takes no acknowledge for it, so a request that
meets a core reset is never answered with success. While its end is
cleared by either reset, the core side acknowledges each request toggle
with error 4 and drops the core's own answer, which keeps the toggles in
step. A success response to a ``COMMAND`` write therefore means that the
core accepted the command and ``busy`` rose.

Each tile contains a complete clock tree. Skew is at most 80 ps among the
registers of one tile and at most 100 ps between registers of different
tiles, shared out as in section 12.2.

6.1 Top clock structure
-----------------------

The top's ``clk`` network is built by script. A root buffer at the ``clk``
pin on the south edge drives a trunk of four buffers, north in the west
strip and east along the channel between tile rows 1 and 2, to the centre
channel of the array. The trunk ends in a binary H-tree to the 16 tile
pins. Every other sink hangs on a branch, and each branch is fed from the
point of the trunk or H-tree whose arrival suits it. The parts are listed
below with their designed figures at SS.

.. table:: Parts of ``clk`` at the top

   ===============  ====================================================  =============================
   Part             Structure                                             Designed figure at SS
   ===============  ====================================================  =============================
   tile pins        trunk, then an H-tree of four levels with buffers     spread 20 ps, tile-side
                    at the geometric midpoints (array halves, halves      delay A at most 100 ps
                    of each half, row pairs, column pairs), every node
                    in a channel, one leaf buffer above each tile's
                    north edge, behind A ps of shared delay at the
                    H-tree's centre
   register         one per clock gate and one for the free registers     branch means at the
   branches         of each region, with a region buffer at the           register target below,
                    centroid of each region that a gate's registers       spread 60 ps in a region,
                    reach and a subtree from the tree builder below       62.5 ps at port registers
                    it, every register behind at most one gate
   channel          a buffer beside each channel register, the buffers    within the spread of the
                    of one tile row and array half on one branch          tile registers beside them
   SRAM pins        a buffer at the foot of each SRAM's pin channel,      lead of 145 ps over the
                    one buffer for each half of the SRAM row, and the     register target
                    root between them, fed from the trunk's corner in
                    the west strip
   feeds            a tap buffer beside the tap point, repeaters at       none
                    most 60 um apart along an L that keeps out of the
                    macros, and a delay chain at each branch root
   ===============  ====================================================  =============================

A branch's root is a clock gate, a region buffer, a row of channel
buffers or the SRAM tree's root. Its feed leaves from the latest trunk or
H-tree buffer input from which it still arrives in time for its target.
Neighbouring roots on one tap share a feed, and the delay that a root
still needs is a chain of buffers right at its input. That delay is
shared by every register of the branch, because a delay per leaf is clock
path that neighbouring registers do not share, and 5% OCV counts it on
both sides of every short path. Region branches under one gate are evened
by delay buffers at their region buffers first. The tree builder is used
only below the roots, and it does not balance the branches against each
other.

The register target is the tile pin mean plus the tile's insertion. The
tile's insertion is read from its Liberty view, as the middle of
``min_clock_tree_path`` and ``max_clock_tree_path`` of ``clk``
(163.2 ps at SS), because the top's registers meet the whole tile. With
the H-tree's own arrival H at the tile pins and the tile-side delay A,

   register target = H + A + 163.2 ps.

The trunk and H-tree give H = 376.9 ps at SS (run arrival-2). The
north band lies farthest from an early point of the tree. Its deepest
branch, ``u_gate_datapath`` with its north and west registers, has
306 ps of insertion, and its free branch 190 ps. Both are reached in time
from the trunk or the H-tree at A = 0, so the north band alone would
allow a target of 540 ps. The SRAM branch binds instead. Its feed leaves
the trunk at the west strip corner (89 ps) and runs 265 um to the root in
the north band, and the pins arrive at 469.8 ps at the earliest. With the
lead of 145 ps the target is at least 615 ps, so A is about 75 ps, three
delay buffers of about 26 ps. The taps' load on the H-tree adds 9 ps. The
register target is therefore 634.4 ps at SS (at most 650 ps), the
registers' mean after the tree 640.7 ps and the SRAM pins' mean
498.3 ps, one chain buffer later than their earliest (run
arrival-11).

The SRAMs are clocked ahead of the registers by a designed lead of 145 ps
at SS. The SRAM view is typical only, so its clock to output (218 ps) and
its setup and hold (50 ps each) carry a 10% derate. The lead is taken from
the write paths, which start at the bank controllers below the SRAM row
and have setup to spare, and given to the read paths and to the hold of
the SRAM inputs, which then need few hold cells. A read needs hold cells
on its capture side where its wire and logic after the SRAM are shorter
than the lead plus the capture register's hold and the OCV of the two
branches, less the early clock to output (218 ps x 0.9). The hold repair
adds them, and the hold cell report counts them apart from those on the
SRAM inputs.

``ring_clk`` has its own tree from the tree builder, because it reaches
only the ring node and its end of the crossing in the west strip. In
``shift`` the same networks run at 10 ns with every clock gate forced on
by ``scan_en``, so the balance of the gated branches holds in both modes.

7. Resets
=========

7.1 Structure
-------------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is
asserted asynchronously at its pin, synchronized in its own domain by a
``lu_sync`` with asynchronous clear, and used as a synchronous reset,
because ASAP7 scan flops have no asynchronous reset. Each reset is also
synchronized into the other domain, and either reset clears both ends of
every crossing. The core reset reaches the tiles through one register stage
per tile row.

Only control state is reset. All clock gates are enabled while their
domain's reset is asserted, and the tiles force their ``col_ctrl`` clock
enables on while ``rst`` is set, so the reset reaches the gated control
registers. Both ends of the crossing run on ``clk`` and ``ring_clk``
without gates, so either reset clears them whatever the state of the
gates. After a ring reset alone the core end holds the cleared request
toggle as seen, so the next request starts a new handshake and a
``STATUS`` read returns the current value. What each reset alone does at
the ports is specified in the interface document.

7.2 Minimum lengths
-------------------

A reset must stay asserted at its pin until the registers it clears have
taken their reset values in both domains, and long enough that each end of
a crossing takes the other end's last or cleared toggle while it is still
clearing. Both clocks must run during the reset, and ``clk`` at least as
fast as ``ring_clk`` (integration datasheet, section 4.1), so n clk cycles
take at most n ``ring_clk`` cycles. Each reset synchronizer holds its
domain in reset until the second edge of its clock after the pin rises.
The derivations below count ``ring_clk`` cycles from the pin's fall, and
each holds at every clk rate from the ``ring_clk`` rate up.

.. table:: Minimum length of rst_n

   ===========  ==============================================================
   Cycles       Step
   ===========  ==============================================================
   within 4     core side cleared in 4 clk cycles (synchronizer, control on
                the first edge, tile row stage, gated registers after their
                gate opens), beside the steps below
   1            first clean ``ring_clk`` sample of the reset, at any phase
   2            two-flop synchronizer into ``ring_clk``, after which the
                ring end launches no request toggle
   1            ring end of the crossing cleared
   4            total
   ===========  ==============================================================

The last request toggle that the ring end launches changes by the third
``ring_clk`` edge, so at least one clk cycle before the pin rises. Its
first clk sample therefore comes no later than the core reset's first
sample after the pin rises, and both cross two flops, so the core end
takes the toggle no later than the edge at which the core leaves reset,
while still clearing, and marks it seen. The derivation for
``ring_rst_n`` follows.

.. table:: Minimum length of ring_rst_n

   ===========  ==============================================================
   Cycles       Step
   ===========  ==============================================================
   within 1     ring registers cleared on the first edge, the request toggle
                to 0
   3            first clean clk sample of the reset and two-flop synchronizer
                into clk, 3 clk cycles
   1            core end of the crossing cleared on the next clk edge
   4            total
   ===========  ==============================================================

The cleared request toggle changes after the reset and crosses into clk
through a synchronizer of the same length, so the core end, which stays
cleared until two clk edges after the node's release, marks it seen. The
core end's cleared acknowledge toggle reaches the node through its
two-flop synchronizer within 3 ``ring_clk`` cycles, by the seventh
``ring_clk`` edge after the pin's fall, and so before the fourth edge
after the pin rises, the first on which a flit can reach the node.

Both resets therefore need at least 40 ns (4 ``ring_clk`` cycles) with
both clocks running, at every clk rate from the ``ring_clk`` rate up. The
same length holds when both are asserted together.

After ``rst_n`` rises, the core synchronizer releases the core on the
second clk edge and the tiles one cycle later. After ``ring_rst_n`` rises,
the ring synchronizer releases the node on the second ``ring_clk`` edge,
or on the third when its first stage misses the first edge. A flit may
therefore reach the node on the fourth edge at the earliest, and one
presented for that edge is taken in both cases. The ring has no back-pressure
and cannot refuse a flit, so the whole ring is reset together, and its
reset control releases ``ring_rst_n`` from a ``ring_clk`` register.

8. Scan and clock gating
========================

The design is full scan. Flops are mapped to DFFHQN cells by synthesis and
swapped for SDFH cells of the same drive and threshold voltage before
placement. SDFH cells have only a QN output, so data inverts at every scan
flop. The tile's chains are ordered by placement. The top's chains are
stitched after the clock tree, in the order of a depth-first walk of the
tree, so that the flops of one leaf buffer follow each other and a link
between branches is made where their clock paths part latest. A chain
never starts or ends on the first stage of a synchronizer, and those first
stages are not scan flops.

The eleven chains are listed below.

.. table:: Scan chains

   ==============  ============================================  =========
   Chain           Contents                                      Clock
   ==============  ============================================  =========
   0 to 7          array chain n, PE column n through 4 tiles    ``clk``
   8, 9            top core logic                                ``clk``
   10              ring node and its end of the crossing         ``ring_clk``
   ==============  ============================================  =========

In ``shift`` both clocks run at 10 ns, and ``scan_en`` and ``test_mode``
are held at 1 by case analysis. In ``func`` both are held at 0.

Clock gates are ``lu_clock_gate`` instances around ICG cells with their
test enable on ``scan_en``. In a tile they gate the operand, accumulator
and drain registers by the enables of ``col_ctrl``.

At the top at most one gate stands between ``clk`` and any register,
because the clock tree builder cannot balance a gated branch behind a
second gate. With the units' gates behind ``u_gate_datapath``, run
engine-full-1 spread the top's registers over 443 ps at SS. A unit's own
gates therefore take ``clk`` and AND ``busy`` into their enables, and
``u_gate_datapath`` clocks only the registers of the four datapath units
that have no gate of their own. Every enable is ORed with ``rst``. The 46
gates of the top are listed below.

.. table:: Clock gates of the top

   ===================================  ======  ============================================
   Gate                                 Copies  Enable, besides ``rst``
   ===================================  ======  ============================================
   ``u_gate_datapath``                  1       ``busy``
   ``u_feed_a.u_gate_converted``        1       any ``a_data_valid``, and ``busy``
   ``u_feed_a.g_buffer.u_gate_buffer``  8       lane buffer load, and ``busy``
   ``u_feed_b.u_gate_preload``          1       preload shift
   ``u_writeback.u_gate_store``         1       store beat on the C bus, and ``busy``
   ``u_writeback.u_gate_capture``       1       drain shift or store beat, and ``busy``
   ``u_writeback.g_scaled``             16      scaled value at its index, and ``busy``
   ``u_writeback.u_gate_hold``          1       swap hold load, and ``busy``
   ``u_writeback.u_gate_write``         1       write data load, and ``busy``
   ``u_pivot.g_pivots``                 8       pivot record in its group, and ``busy``
   ``u_stream.u_gate_load``             1       main register free or taken
   ``u_stream.u_gate_skid``             1       ``ld_ready`` register and main register full
   ``u_stream.u_gate_output``           1       ``st_valid`` register or a store push
   ``u_stream.g_queue.u_gate_entry``    4       store push at the write pointer
   ===================================  ======  ============================================

An enable must be settled before the gate's own clock edge, which arrives
early because the gate sits at the root of its subtree. No input port
therefore reaches a gate enable through logic. In the store path
``st_ready`` drives only the output register's data select and the queue
pointers (section 12.3). The asynchronous assertion of ``rst_n``, through
the clear pin of its synchronizer, is the only way from a port to a gate
enable, and it opens every gate.

9. Floorplan of the tile
========================

9.1 Size and pins
-----------------

The tile is square and holds logic only. It is planned at 21,500 cells at
a mean of 0.11 um2 a cell after the scan swap, about 2,400 um2 of cells.
At 58% utilization this needs 4,140 um2, a side of 64.3 um, which is
rounded up on the row and track grid to about 65 x 65 um. The first
synthesis sets the side from the measured cell area, keeping 58% and the
square shape.

The clock tree, the hold cells of the 60 ps input hold budget and timing
repair add about 10% to the scan netlist's cell area, so the core is sized
for 58% after routing. The synthesized tile gives a die of 55.674 x
55.620 um (core 53.514 x 53.460 um) at 58.3% utilization once routed
(run tile-full-3).

Pins on opposite edges are matched, so bit n of ``a_out_data`` lies at the
same height as bit n of ``a_in_data``, and likewise from north to south.
Each PE row's A pins occupy the half of the west and east edges beside that
row, and each PE column's B and drain pins the half of the north and south
edges above and below that column. The pin edges and layers are given
below.

.. table:: Tile pin edges

   ======  =====  ====  ==================================================
   Edge    Layer  Bits  Pins
   ======  =====  ====  ==================================================
   west    M4     38    ``a_in_data``, ``a_in_tag``
   east    M4     38    ``a_out_data``, ``a_out_tag``
   north   M5     102   ``b_in_data``, ``b_in_tag``, ``d_in_data``
   north   M5     10    ``col_ctrl``, ``clk``, ``rst``, ``scan_en``,
                        ``test_mode``, ``scan_in``
   south   M5     102   ``b_out_data``, ``b_out_tag``, ``d_out_data``
   south   M5     2     ``scan_out``
   ======  =====  ====  ==================================================

The control pins sit in the middle of the north edge, between the two PE
columns' groups.

9.2 Layers and M6 reservation
-----------------------------

Tile signals route on M1 to M6. The top runs its column broadcast and
drain spine over the array on M7 and reaches them over the tiles on M6.
One third of the tile's M6 tracks are therefore kept free as evenly spaced
horizontal bands of routing blockage, which the tile abstract shows. The
bands together cover one third of the tile height.

The tile power grid has M1 and M2 rails and M5 and M6 straps. Its power
pins are its M6 straps outside the reserved bands, where the top's M7
straps land.

9.3 Slices
----------

The operand, accumulator and drain registers are placed by script in
bit-ordered slices that follow the pin order, before global placement. The
logic is then placed around them. The slices are listed below.

.. table:: Tile slices

   ===========================  ==============================================
   Registers                    Slice position
   ===========================  ==============================================
   A operands and tags          west edge for PE column 0, east for column 1
   B operands and tags          north edge for PE row 0, south for row 1
   drain registers              north edge for PE row 0, south for row 1
   accumulators                 beside each PE's adder
   ===========================  ==============================================

The slice plan is written out as a list of instances and planned
positions. After routing, each of these registers must lie within 1.5 um of
its planned slot.

10. Floorplan of the top
========================

10.1 Regions
------------

The top is 334.368 x 405.000 um, with a core margin of 2.16 um. Its
regions, north up, are listed below.

.. table:: Top regions

   ==========  ========  ==============================================================
   Region      Size      Content
   ==========  ========  ==============================================================
   SRAM row    84 um     8 SRAMs on the north edge, each with a soft-blocked 8 um pin
                         channel on its west side for pin escapes and first hold cells
   north band  48 um     bank controllers, SRAM hold cells, B feeder and C preload
                         above their tile columns, write-back, sequencer, and at the
                         west end pivot search, reciprocal and A feeder head
   west strip  77.4 um   A lane registers beside their tile pins, A feeder, pivot
                         search, reciprocal, sequencer, ring node and crossing
   array       252.5 um  4 x 4 tiles against the east edge, channels with repeaters
                         and the per-tile broadcast registers
   south band  16 um     drain capture, load and store registers, skid buffer
   ==========  ========  ==============================================================

The SRAM row is 8 x (33.25 + 8) = 330 um wide and sets the core width. The
tile is 55.674 x 55.62 um, so the array is 4 x 55.674 + 3 x 10 = 252.7 um
wide and 4 x 55.62 + 3 x 10 = 252.5 um high, and the west strip takes the
77.4 um that the SRAM row leaves. The core height is
84 + 48 + 252.5 + 16 = 400.5 um, rounded up to whole rows.

The north band carries every bank's read and write buses west to the
write-back and the feeders. At 34 um the first global route overflowed
where the buses of banks 4 to 7 meet that logic, so it is 48 um high. The SRAMs are placed
unrotated, with their pins facing their channels. The stream ports,
``clk``, ``rst_n``, ``busy`` and the scan ports are placed on the south
edge, and the ring ports, ``ring_clk``, ``ring_rst_n`` and
``ring_node_id`` on the west edge beside the ring node.

10.2 Channels and routing
-------------------------

The channels between tiles are 10 um wide, with 12 um as the limit. They
hold repeaters, hold cells for the column broadcast and the spine
registers. The hops themselves need no cells in the channel, because
matched pins face each other across it. There are 12 east-west boundaries
of 38 bits and 12 north-south boundaries of 102 bits, 1,680 hop bits in
all.

Each SRAM has 523 signal pins on M4 along its west edge, more than the
vertical tracks of an 8 um channel can carry. SRAM nets therefore leave M4
in the channel and escape over the macro body on M5 to M7, which the SRAM
leaves free. The M5 straps over the SRAMs are kept sparse for this reason.

The top routes on M1 to M7, and M8 and M9 carry power. The drain spine (8
lanes of 32 bits) runs from the south band north over the array on M7 to
the write-back, and it carries load beats north as well. The column
broadcast runs down each tile column on M7 from the north band and carries
``col_ctrl`` and store beats to the south band. Each tile takes
``col_ctrl`` from its own drain shift and enable registers, which are
placed beside its ``col_ctrl`` pins, because the tile's input budget leaves
no time for a wire across the array. The write-back keeps its own copy of
the drain shift in the south band, and each tile row has its own reset
register. Horizontal top wiring over a tile uses only the reserved M6
bands.

10.3 Spare cells
----------------

The top keeps groups of spare cells in its base, so that a late change of
its control logic can be made in metal alone. The mix of a group is taken
from three kinds of change that the control logic is likely to need,
listed below with the cells each takes. The top's registers take the
synchronous reset ``rst``, and an SDFH flop has only a QN output.

.. table:: Late changes and their cells

   ==========================================  ==================================================
   Change                                      Cells
   ==========================================  ==================================================
   sticky status bit with set, clear and a     1 SDFH, 3 NOR2 (next state
   read path into an existing response bit     ``!rst & (set | q & !clear)`` from QN), 1 AOI21
                                               and 1 INV (OR into the response bit)
   two-bit counter with enable and clear,      2 SDFH, 2 XOR2, 1 NAND2 and 1 INV (carry),
   readable on the ring                        2 NOR2 (clear), 2 AO22 (read)
   changed condition in the sequencer or       1 AOI21 or OAI21, 1 NAND2 or NOR2, 1 INV, a
   the stream handshake                        BUFx2 or BUFx4 where the new signal fans out
   any of these                                1 or 2 hold cells where the new path is short
   ==========================================  ==================================================

A group therefore holds the cells below, enough for any one of these
changes with flops to spare. A larger change takes two neighbouring
groups. Inverters are needed more often than the table shows, because
spare flops give QN only and a cone's inputs are taken from QN outputs of
named registers. The rehearsal's cone of 20 cells took 8 of them, and two
groups of the first mix held 4 (run eco-1), so a group holds 4. Every
spare is LVT.

.. table:: Spare group

   ===============  =====  =================================================
   Cell             Count  Use
   ===============  =====  =================================================
   SDFHx1           4      flops, the top's scan flop
   NAND2xp5         2
   NOR2xp33         3
   INVx1            4      polarity of QN outputs and of existing nets
   XOR2xp5          2
   AOI21xp5         1
   OAI21xp5         1
   AO22x1           2      read mux or a recirculating enable
   BUFx2, BUFx4     1, 1   two drives
   HB1xp67          2      hold repair of the change
   HB4xp67          1
   TIELOx1          1      ties every spare input
   DFFASRHQNx1      2      west strip only, synchronizer stages
   TIEHIx1          1      west strip only, holds SETN and RESETN
   ===============  =====  =================================================

The groups are placed by flow/lu_engine/spares.tcl after detailed
placement. Sites are first chosen to bring every register of the
sequencer (which holds the status registers), the ring node, the crossing
and the reset synchronizers within 24 um of a group, which keeps them
within 30 um of a spare flop once the group is legalized. Further sites
follow the north band, the south band and the west strip at a 32 um
pitch, and four groups take the middle channel crossings of the array,
beside the broadcast and drain registers. Each group is legalized as one
cluster of about 2.5 um and then fixed. The spares are named
``spare_<group>_<kind><n>``, with groups ``w``, ``n``, ``s`` and ``c``
numbered from south to north and west to east, and
build/lu_engine/reports/spares.txt lists them.

The spare flops are part of the base. SDFH spares take ``clk`` and join
the free branch of their region, so the clock tree builder gives them a
leaf, and the scan chains take them in the tree's order like any other
flop, so that the chain lengths and their inversion include them. A
change then only rewires D. A gated flop is made as a recirculating AO22
in front of a spare flop, since no spare is a clock gate. The
DFFASRHQNx1 spares are on no chain. In groups within 60 um of a
``ring_clk`` register both are clocked by ``ring_clk``, so that a new
two-stage synchronizer into the ring domain fits in one group, and in the
other west groups by ``clk``. Every other spare has its inputs on its
group's tie and its output unconnected.

A change in metal keeps every cell, place, fill cell and layer below the
first metal, and changes only wires and vias. It therefore cannot add a
port, change a cell's size or threshold voltage, move a cell, add a clock
gate, or use more flops than the groups near its cone hold. It cannot
change ``lu_tile``: the tile is placed at a fixed 58% utilization and
holds no spares, so a fix inside it needs a new tile base. A new bit can
only be read through a response bit that the base already drives, because
synthesis removes the constant ones (bits 9 to 19 of every core register,
for example).

11. Power and IR drop
=====================

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The split is given below.

.. table:: IR drop split

   =====  ==========================================================  =====
   Level  Path                                                        Limit
   =====  ==========================================================  =====
   tile   from the tile's M6 power pins to its cells                  0.5%
   top    from the supply points to the tile pins and the top cells   2.5%
   sum                                                                3.0%
   =====  ==========================================================  =====

The top grid is given below. The M7 straps land on the tile M6 supply
straps, and each SRAM has its own sparse M5 straps down to its M4 power
pins, so its signal nets can still escape over the macro on M5 to M7. The
core M5 straps keep 2 um from the west, east and north sides of an SRAM and
run up to its south side, across every cell row under it. The M8 pitch is a
quarter of the bump pitch, so a VDD and VSS pair straddles every row of
supply points. Each SRAM is taken as 6 mW in the analysis.

.. table:: Top power grid

   =====  ===============================================  ==========  ========
   Layer  Shape                                            Pitch (um)  Over
   =====  ===============================================  ==========  ========
   M1     0.018 um rails on the cell rows                  0.54        cells
   M2     0.018 um rails on the cell rows                  0.54        cells
   M5     VDD and VSS straps, 0.12 um, 0.072 um apart      10.8        cells
   M5     VDD and VSS straps, 0.12 um, 0.072 um apart      8.0         SRAMs
   M6     VDD and VSS straps, 0.288 um, 0.096 um apart     10.8        no tile
   M7     VDD and VSS straps, 0.544 um, 0.384 um apart     10.8        all
   M8     VDD and VSS straps, 2.0 um, 1.0 um apart         12.5        all
   M9     VDD and VSS straps, 2.2 um, 1.0 um apart         21.6        all
   =====  ===============================================  ==========  ========

The top analysis feeds the grid from the accelerator's bumps, taken on a
50 um pitch for this engine. Each point of the bump grid below is moved
along x onto the centre of the nearest M9 strap of its net, at most
10.8 um, so VDD and VSS points have their own x positions.
``flow/lu_engine/pdn.tcl`` writes the moved points, and the sign-off
configuration lists the same points as the sources of each net.

.. table:: Supply points

   =======  =====  =========================  =========================
   Net      Layer  x (um)                     y (um)
   =======  =====  =========================  =========================
   VDD      M9     25 to 325, 50 um pitch     25 to 375, 50 um pitch
   VSS      M9     25 to 325, 50 um pitch     25 to 375, 50 um pitch
   =======  =====  =========================  =========================

That is 7 by 8 points, 56 for each net.

12. Timing budgets
==================

12.1 Accumulate loop
--------------------

Each stage of the accumulate loop has its own cycle. Stage 1 compares the
exponents, aligns and adds, with leading-zero anticipation in parallel.
Stage 2 normalizes and rounds. The logic budget of one stage is derived
below at SS with an LVT flop and a light load.

.. table:: Loop stage budget

   ===========================================  ========
   Item                                         ps
   ===========================================  ========
   clock period                                 1,250
   setup uncertainty                            -38
   setup of the capturing flop                  about -20
   remainder, divided by the 1.05 late derate   1,135
   clock-to-output of the launching flop        about -65
   logic per loop stage                         about 1,070
   ===========================================  ========

The loop registers of a PE share one clock gate, so common path pessimism
removal takes back most of the clock derate. LVT is the base flavour, and
SLVT is used only where timing needs it, mainly in the loop. SLVT is
limited to 32% of the cells of each level.

12.2 Tile-to-tile hop
---------------------

A hop runs from a register in one tile's edge slice to a register in the
next tile's facing slice in one cycle. Its setup is easy and its hold is
the risk, because the two registers sit in different clock trees. The hold
budget is given below.

.. table:: Hop hold budget

   ================================================  ======
   Item                                              ps
   ================================================  ======
   slice clock insertion spread inside a tile        40
   tile clock pin balance at the top                 20
   skew seen by a hop                                60
   tile input hold budget, hold cells in the tile    60
   ================================================  ======

The tile constraints require 60 ps of hold at each input, and each tile
fixes its incoming hops and the top adds no hold cells on them.

12.3 Top ports
--------------

Port budgets count from the mean clock arrival at the port registers. The
budgets are given below.

.. table:: Port budgets

   ===============================================  =======  =======
   Ports                                            func     shift
   ===============================================  =======  =======
   every port but the ``ring_`` ports               0.56 ns  5 ns
   ``ring_`` ports                                  5 ns     5 ns
   ===============================================  =======  =======

Each input is driven by a BUFx4_ASAP7_75t_L (LVT) cell, and each output
drives 5 fF. The stream registers sit in the south band next to their
pins. ``ld_ready`` and ``st_valid`` come from registers and are gated only
by the synchronized core reset. The load stage is a register with a skid
register behind it, so it takes one beat a cycle although ``ld_ready`` is
registered. The minimum input and output delay is 0.

The store skid buffer is the output register and a 4-entry queue behind
it, 5 entries in all, and the sequencer holds 5 store credits. A credit is
taken when a beat starts toward the buffer (a bank read of a store, or a
drain shift that pushes a Schur result) and returned in the cycle after
the beat leaves on ``st_``, so the buffer can never overflow. Every
beat that reaches the buffer is written to the queue entry at the write
pointer, which is free by the credit count, and only the pointers and the
entry count follow ``st_ready``. The output register is gated by its own
valid flag or an arriving beat, and ``st_ready`` selects between the next
beat and the held one. The port input therefore reaches no gate enable,
which was the worst flat path of run flat-1 (-359.4 ps at SS, from
``st_ready`` to the enable of ``u_stream.g_queue[1].u_gate_entry``).

13. Verification and sign-off
=============================

The tile bench (tb/lu_tile_tb.sv) checks dot products on all
accumulators, back-to-back passes, masking, pass-through, held enables and
a reset in mid-pass. The top bench (tb/lu_engine_tb.sv) is written from
this specification and the interface document, independently of the RTL.
It covers factoring, singular panels, stream back-pressure, ring access,
and the resets of section 7. Its workload run times two streamed Schur
updates (256 and 128 rows) by ``busy`` and prints ``FIGURE schur_cycles N``
for the larger and ``FIGURE array_macs_per_cycle X``, the difference in
MACs over the difference in cycles.

``signoff`` is configured in signoff/lu_tile.toml and
signoff/lu_engine.toml. It checks the benches on RTL and netlists,
coverage and mutants, equivalence, clock-domain crossings, setup and hold
in every mode at the slow and fast corners with extracted parasitics and 5%
OCV, port budgets and skew at port registers, slew, capacitance and
fanout, placement, routing, antennas, the power grid, static IR drop at
each level, DRC and LVS. The Schur cycle count and the MAC rate are goals
of the top's configuration.

Short scripts of the project cover the remaining targets, listed below.

.. table:: Checks outside sign-off

   ===========================================  ==========================
   Target                                       Limit
   ===========================================  ==========================
   SLVT share of cells, each level              32% at most
   clock skew inside a tile                     80 ps at most
   clock skew across tiles                      100 ps at most
   tile utilization and aspect                  58%, square
   channel width between tiles                  12 um at most
   M6 reservation in the tile                   one third of the tracks
   slice registers against the slice plan       1.5 um at most
   pivot turnaround, every leaf column          24 cycles at most
   scan shift simulation                        every chain
   four-state reset simulation (Icarus)         no unknown control output
   flat timing across the hierarchy             no negative slack
   IR drop, tile plus top                       3% at most
   clock gates between ``clk`` and a register   one at most
   input ports reaching a gate enable           none
   ===========================================  ==========================

The flat timing run reads the final netlist of each level and the
parasitics of each tile instance, and is timed at SS for setup and at FF
for hold. Its propagated clock arrivals, at SS and FF, give the clock skew
inside a tile over every flop of each tile instance, and the skew across
tiles over the registers on paths through the tiles' operand and drain
buses. A check that cannot run counts as failed.

The gate merge is checked by a formal equivalence of the top RTL against
the frozen RTL. Each gated register is rewritten as a register on the root
clock that loads when every gate on its clock path is enabled, which a
separate proof on the ICG model shows for a register behind one gate or
two. Registers and outputs are then matched by name and proved equal, with
the tiles and SRAMs cut to ports. The enable audit times every input port
of the synthesized top to every ICG enable pin, tiles included.

14. Risks
=========

Three paths will fight the targets.

* The two-cycle FP32 align, add and normalize loop in each PE, at SS with
  SLVT capped. It may use formally checked arithmetic rewrites, and
  synthesis may map to a chosen cell subset to hold the Vt mix.
* The one-cycle hops and the drain on two thirds of M6. Their hold at FF
  depends on the matched slice insertion and the pin balance of section
  12.2.
* The reciprocal and scale path in the pivot turnaround, which stretches
  from the west end of the north band to the A lanes and limits leaf speed.

The top is planned above its 16,000-cell target. SRAM hold repair and the
pin escapes are judged at the first global route of the top.
