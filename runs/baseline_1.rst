==============
Run baseline-1
==============

The top's clock is built by flow/lu_engine/clock.tcl. A root buffer at the
``clk`` pin drives a trunk of four buffers to the centre channel, and three
branches leave the trunk's end: the H-tree to the 16 tile pins behind a
shared delay chain, the register tap with the tree builder's subtrees per
region and clock gate, and the SRAM branch behind a delay chain of its own.
Run baseline-1 records that structure in run full-9's databases, with the
clock power of the sign-off run and the scan shift hold cells by clock
class, as the baseline for a redesign of the tree.

Arrivals are the latest rising edge at SS with the SDC's 5% OCV, in ps,
from ``4_2_cts.odb`` with placement parasitics and from ``6_final.odb`` on
its own ``6_final.spef``. The script ran from a work tree at commit
b77c5d5, and the files that it reads besides itself (flow/lib/corners.tcl,
flow/lu_engine/config.tcl and constraints/lu_engine.func.sdc) are equal
to those of full-9's clone at 4080ae6.

1. Report
=========

``flow/lu_engine/clock_anatomy.tcl`` walks the clock network from ``clk``
and ``ring_clk`` and sorts every cell into a part by a table of
instance-name patterns at the head of the script. ICGs are known by their
master, and a cell that matches no pattern is counted as other and named.
The side of a tap or a shared delay (tile, register or SRAM) follows from
the sinks below it. A register's root is the nearest region buffer or
clock gate above it, and its gate the nearest clock gate. The report holds
the arrivals by part, every subtree and gate, the clock cells by kind with
their area, the register tree depth, and the scan shift links by clock
class.

The report of any top database is written by the rule below, which was
added to flow/lu_engine/stages.mk. A database that is routed and has no
SPEF beside it stops the script.

.. code-block:: text

   make build/lu_engine/reports/6_final_clock_anatomy.txt

2. Arrivals
===========

The arrivals at the output of each part of the tree are given below, the
mean where a part has several cells.

.. table:: Clock arrivals by part, SS (ps)

   ===================================  =====  ================  ================
   Part                                 Cells  4_2_cts, placed   6_final, routed
   ===================================  =====  ================  ================
   root buffer ``clkroot``              1      30.0              27.3
   ``clkbuf_trunk_1``                   1      77.5              62.6
   ``clkbuf_trunk_2``                   1      119.2             94.9
   ``clkbuf_trunk_3``                   1      157.7             130.4
   ``clkbuf_trunk_4`` (trunk's end)     1      195.8             166.9
   register tap ``clkbuf_registers``    1      222.0             190.2
   tile-side delay chain                13     +340.7            +337.8
   ``clkbuf_htree_centre``              1      567.8             532.8
   H-tree level 1                       2      614.0             569.1
   H-tree level 2                       4      658.3             606.0
   H-tree level 3                       8      691.5             636.2
   H-tree level 4 (tile leaves)         16     717.5             662.0
   tile clock pins                      16     717.8             662.3
   SRAM-side delay chain                7      +184.9            +182.8
   SRAM tap ``clkbuf_sram_tap``         1      411.1             374.2
   SRAM root                            1      519.9             488.7
   SRAM nodes                           14     605.3             587.5
   SRAM leaf buffers                    8      652.4             636.4
   SRAM clock pins                      8      729.9             710.4
   clock gates (ICG)                    47     716.5             668.3
   region buffers                       40     800.6             747.6
   channel buffers                      27     848.5             829.5
   registers of ``clk``                 7,874  869.1             827.0
   ===================================  =====  ================  ================

The derived figures are given below. The H-tree's own arrival is the tile
pin mean less the tile-side delay chain.

.. table:: Derived clock figures, SS (ps)

   ==============================  ================  ================
   Figure                          4_2_cts, placed   6_final, routed
   ==============================  ================  ================
   register mean                   869.1             827.0
   register range                  822.2 to 927.9    771.3 to 958.2
   tile pin mean                   717.8             662.3
   tile-side delay (13 stages)     340.7             337.8
   H-tree's own arrival            377.2             324.6
   SRAM pin mean                   729.9             710.4
   SRAM lead                       139.2             116.6
   ==============================  ================  ================

The placed figures agree with full-9's ``reports/4_clock_SS.txt`` (tile
pins 717.8, SRAM pins 729.9, register mean 869.1, SRAM lead 139.2). The
register count includes the four synchronizer flops of ``clk``, which no
region buffer or gate feeds.

3. Subtrees
===========

The 7,874 registers of ``clk`` hang below 40 region buffers and 47 clock
gates (46 of the RTL and one clone of ``u_gate_datapath``). 1,272 of them
are free of any gate. After routing the four free regions have their
register means at 781.2 ps (west), 826.2 ps (north), 829.6 ps (channels)
and 831.6 ps (south). The gate means run from 788.7 ps
(``u_stream.u_gate_load``) to 955.7 ps (``u_feed_a.u_gate_converted``,
behind the ECO's four useful skew buffers). A register path holds 24.0
cells on average (21 to 30). Of those, 6.0 are the builder's buffers,
6.7 its balancing delay buffers ``delaybuf_*`` and 2.2 branch delays,
besides the root, the four trunk buffers and the register tap.

4. Clock cells
==============

The clock cells of the routed top are counted by kind below. Power is
each cell's own power in sign-off's instance table
(``power/instances.tsv``) at the workload's activity, TT.

.. table:: Clock buffers and delay cells, 6_final

   ===============================  =====  ==========  =========
   Kind                             Cells  Area (um2)  Power (mW)
   ===============================  =====  ==========  =========
   root buffer                      1      0.32        0.010
   trunk                            4      1.28        0.039
   shared delay, tile side          13     1.33        0.026
   shared delay, SRAM side          7      0.71        0.014
   register tap                     1      0.32        0.015
   H-tree centre and levels         31     9.01        0.275
   SRAM tap, root, nodes, leaves    24     6.41        0.324
   branch delays                    113    11.53       0.181
   region buffers                   40     10.50       0.052
   channel buffers                  27     2.76        0.073
   leaf buffers                     430    138.39      2.700
   builder buffers                  521    122.59      1.050
   builder delay buffers            135    31.49       0.472
   builder dummy loads              236    29.77       0.058
   useful skew buffers (ECO)        10     1.02        0.020
   far sink buffers                 4      0.41        0.008
   clock gates (ICG)                47     12.33       0.023
   other                            0      0.00        0.000
   ``ring_clk`` tree                30     5.63        0.019
   total                            1,674  385.82      5.356
   ===============================  =====  ==========  =========

The placed tree of ``4_2_cts.odb`` holds 1,660 cells and 383.92 um2. The
ECO's 10 useful skew buffers and the sink stage's 4 buffers came later,
and four leaf buffers became ``BUFx24``.

5. Clock power
==============

The sign-off run of full-9 reports the power below
(``build/signoff/engine_full/report.json``, check ``power``: test
workload, mode ``func``, TT, 100% of 186,297 pins annotated).

.. table:: Power of the top, full-9 sign-off

   ============================  ==========  ========
   Group                         Power (mW)  Share
   ============================  ==========  ========
   total                         174.56      100%
   macros                        160.92      92.2%
   clock network                 5.36        3.1%
   sequential                    4.13        2.4%
   combinational                 4.15        2.4%
   ============================  ==========  ========

The macros are the 16 tiles at 5.898 mW each (94.37 mW, from the tile's
own run) and the eight SRAMs (66.55 mW, which is 6.0 mW each from
``power.macro_mw`` plus 18.55 mW of their Liberty power). The clock
network takes 39% of the top's own 13.64 mW. The clock cells of
section 4 sum to 5.356 mW, the report's ``clock_power_mw``, and the leaf
buffers alone take half of it.

6. Hold cells by cause
======================

The routed top holds 9,752 hold cells, counted by cause in full-9's
``reports/6_final_hold_cells.txt`` as below.

.. table:: Hold cells by cause, 6_final (4_3_repair for comparison)

   ==========================  ==========  =======
   Cause                       4_3_repair  6_final
   ==========================  ==========  =======
   scan shift paths            3,840       5,001
   other top paths             1,447       2,781
   input ports                 1,691       1,694
   tile outputs into the top   256         256
   SRAM inputs                 0           20
   total                       7,234       9,752
   ==========================  ==========  =======

7. Scan shift links
===================

The scan chains 8 to 10 have 8,004 links from a flop's ``QN`` to the next
flop's ``SI``. Each link is classed by the clock of its two flops, and the
hold cells between them are counted. The uncommon latency is the capture
flop's arrival below the last cell that both flops' clock paths share.
With 5% OCV on each side, a hold check loses about a tenth of it.

.. table:: Scan shift links by clock class, 6_final at SS

   ======================  =====  =====  ===========  =====  ==========  ==============
   Class                   Links  Share  Links with   Held   Hold cells  Uncommon
                                         hold cells   share              latency (ps)
   ======================  =====  =====  ===========  =====  ==========  ==============
   same leaf buffer        2,009  25.1%  16           0.8%   17          1.2
   same region subtree     2,316  28.9%  937          40.5%  946         57.7
   same gate or both free  7      0.1%   4            57.1%  4           218.5
   different gates         3,672  45.9%  3,118        84.9%  4,369       293.7
   total                   8,004  100%   4,075        50.9%  5,336
   ======================  =====  =====  ===========  =====  ==========  ==============

The mean skew between the two flops of a link is within 3.1 ps of zero in
every class, so the hold cells follow the uncommon latency. The chains
are stitched in placement bands, and 46% of their links cross from one
gate to another (or between a gate and the free registers). Those links
carry 4,369 of the 5,336 cells, 82%. A link inside one leaf buffer almost
never needs one.

Before routing (``4_3_repair.odb``, placement parasitics) the same links
carried 4,150 hold cells on 3,644 links: 0 within a leaf, 635 within a
region subtree, 4 within a gate and 3,511 across gates.

The hold report counts 5,001 cells as scan shift. Of the 5,336 cells on
the links, 340 on 301 links also feed other loads, and the hold report
counts those under other causes. Five more lie behind the ``scan_in``
port buffer of chain 8, ahead of its first flop, and count as scan shift
there.

8. Commands and run times
=========================

The runs used a scratch folder with links to the project and to full-9's
build. The odb files were only read. ``make -o`` keeps the named database
as it is, because the scratch folder holds none of the earlier stages.

.. code-block:: text

   mkdir -p /var/cache/twine-lu/h_anat/build/lu_engine/reports
   cd /var/cache/twine-lu/h_anat
   ln -s /work/main/flow /work/main/constraints /work/main/scripts /work/main/design.json \
     /work/main/views /work/main/Makefile .
   ln -s /var/cache/twine-lu/full9/twine/build/lu_tile build/lu_tile
   for file in 3_place.odb 4_2_cts.odb 4_3_repair.odb 6_final.odb 6_final.spef; do
     ln -s /var/cache/twine-lu/full9/twine/build/lu_engine/$file build/lu_engine/$file
   done
   ln -s /var/cache/twine-lu/full9/twine/build/lu_engine/reports/scan_chains.txt build/lu_engine/reports/

   make THREADS=2 -o build/lu_engine/4_2_cts.odb build/lu_engine/reports/4_2_cts_clock_anatomy.txt
   make THREADS=2 -o build/lu_engine/4_3_repair.odb build/lu_engine/reports/4_3_repair_clock_anatomy.txt
   make THREADS=2 -o build/lu_engine/6_final.odb build/lu_engine/reports/6_final_clock_anatomy.txt
   env BLOCK=lu_engine CORNER=SS DB_IN=build/lu_engine/6_final.odb \
     POWER=/var/cache/twine-lu/full9/twine/build/signoff/engine_full/power/instances.tsv \
     OUT=build/lu_engine/reports/6_final_clock_anatomy_power.txt \
     openroad -no_init -no_splash -exit -threads 2 flow/lu_engine/clock_anatomy.tcl

   # bad inputs, bad/6_final.odb being a link to the routed database alone
   env BLOCK=lu_engine CORNER=SS DB_IN=build/lu_engine/3_place.odb OUT=bad/3_place_clock_anatomy.txt \
     openroad -no_init -no_splash -exit -threads 2 flow/lu_engine/clock_anatomy.tcl
   env BLOCK=lu_engine CORNER=SS DB_IN=bad/6_final.odb OUT=bad/nospef_clock_anatomy.txt \
     openroad -no_init -no_splash -exit -threads 2 flow/lu_engine/clock_anatomy.tcl
   env BLOCK=lu_engine CORNER=SS DB_IN=build/lu_engine/4_2_cts.odb CHAINS=bad/scan_chains.txt \
     OUT=bad/nochains_clock_anatomy.txt openroad -no_init -no_splash -exit -threads 2 \
     flow/lu_engine/clock_anatomy.tcl

The run times are given below.

.. table:: Run times, two threads

   ==================================  =======  ==========
   Run                                 Seconds  Peak memory
   ==================================  =======  ==========
   4_2_cts, placement parasitics       22       0.8 GB
   4_3_repair, placement parasitics    24       0.9 GB
   6_final, SPEF                       42       1.4 GB
   6_final, SPEF and power table       45       1.4 GB
   ==================================  =======  ==========

9. Checks and limits
====================

The script stops with a nonzero status and writes no report when a part
cannot be measured. Three bad inputs were run.

.. table:: Bad inputs

   =================================  ======  ==========================================================
   Input                              Status  Message
   =================================  ======  ==========================================================
   ``3_place.odb`` (no clock tree)    1       no root buffer (part root) on clk in build/lu_engine/3_place.odb
   ``6_final.odb`` without its SPEF   1       bad/6_final.odb is routed and has no bad/6_final.spef beside it
   missing scan chain report          1       no scan chain report bad/scan_chains.txt
   =================================  ======  ==========================================================

Arrivals are the SS max rise only, with the derates of the SDC. Hold is
judged at FF, where the uncommon latency is about two thirds of the SS
figure, and FF was not run. The power column needs the sign-off run's
instance table and is not part of the make rule. The pattern table must
be extended when the tree is redesigned: a new tap or root delay is
sorted by the sinks below it, but a part that the report requires (root,
trunk, taps, H-tree centre, SRAM branch, clock gates) is an error until
its names are in the table.
