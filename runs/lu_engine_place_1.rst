=========================================
lu_engine placement, run engine-place-1
=========================================

Runs 1 to 4 place one scan netlist, the one of the first engine placement
(before the stream data registers were gated), so that only the floorplan
changes between them. Each is judged at global placement with ideal clocks
at SS, from ``flow/lib/global_place.tcl`` and a timing report on its
database.

The first engine placement put the die at 334.4 x 382.3 um, set by the
SRAM row, with the array 30 um from the west edge and a 57 um column east
of it that held no cells. Its worst endpoints were::

    slack_ps   startpoint                    endpoint
      -284.0   u_recip.step_q[5]/QN          u_recip.partial_high_q[38]/D
      -214.9   u_sequencer.command_q[2]/QN   ld_ready
       -84.1   u_sequencer.command_q[2]/QN   u_writeback.spine_south_q[160]/D

The reciprocal path spends 1,141 ps in 32 gates, which is more than the
cycle leaves, and another 317 ps in repair buffers and wire, because its
registers were spread over 170 um of the channels between tile columns 0
and 1. The path to ``ld_ready`` and the 153 paths into the spine crossed
the die from the sequencer in the north band to the south band (361 um
and 181 um), with 424 ps in buffers.

The array now stands against the east edge, so the west strip is 87.3 um
wide and holds the A feeder, the pivot search, the reciprocal and the
sequencer beside the array. The registers that meet the array are found
through the tile pins and fixed: one A lane register a cell row beside
each ``a_in`` pin of tile column 0, the B lane and C preload registers in
four interleaved rows over the north pins of tile row 0, and the drain
capture registers under the south pins of tile row 3. The control pins
moved to the south edge west of the array.

.. table:: Global placement before and after the run

   ============================  ================  ================
   Figure                        first placement   engine-place-1
   ============================  ================  ================
   setup WNS                     -287.9 ps         -251.2 ps
   setup TNS                     -20.54 ns         -10.77 ns
   failing endpoints             257               105
   ``ld_ready`` slack            -217.3 ps         -85.7 ps
   spine endpoints failing       159               0
   ============================  ================  ================

The run opened a new failure: the column broadcast register
``u_feed_b.enable_q`` was placed in the north-west corner, 443 um from
the ``col_ctrl`` pin of tile 3_3, and missed by 98 ps. The reciprocal was
still drawn into the channel between tile columns 0 and 1. Global routing
was not run.
