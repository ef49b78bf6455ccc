=========================================
lu_engine placement, run engine-place-4
=========================================

Run 4 moves the column broadcast registers to the crossing of the middle
channels and takes the floorplan of run 3 through repair and legalisation
for the first time. The legaliser stopped::

    [INFO DPL-0034] Detailed placement failed on the following 580 instances:
    [ERROR DPL-0036] Detailed placement failed.

Of the 580 cells, 579 were buffers and inverters that global placement
and ``repair_design`` had put into the channels, three quarters of them
around the middle of the array. The legaliser reads a partial blockage
as a full one. With the blockages taken off the same database, it placed
all 41,007 cells with a largest move of 24.1 um and 1% more wire length.
``flow/lib/global_place.tcl`` now removes partial blockages once global
placement is done, so they steer global placement only.

The register ``u_feed_b.shift_q`` drives ``col_ctrl[0]`` of every tile
and selects the 256 capture registers in the south band. Over the middle
of the north edge (run 3) its worst tile pin missed by 34 ps, left to
global placement it went to the north-west and missed by 110 ps, and at
the crossing of the middle channels, the centre of both load groups, by
60 ps. The crossing was kept for it and for ``u_feed_b.enable_q``.

.. table:: Placed design before and after, the same scan netlist

   ======================  ================  ================
   Figure                  first placement   engine-place-4
   ======================  ================  ================
   die (um)                334.4 x 382.3     334.4 x 382.3
   utilization             59.8%             59.8%
   setup WNS at SS         -284.0 ps         -103.4 ps
   setup TNS               -19.82 ns         -5.81 ns
   hold WNS (no repair)    -134.1 ps         -134.4 ps
   ======================  ================  ================

Hold is not repaired at placement, and both figures are the tile drain
outputs into the capture registers with ideal clocks, which the clock
tree balances. The paths that remain are the reciprocal's depth, the
``ld_ready`` port path behind a 12-bit compare, the load register enable
and the broadcast nets, whose buffers global placement chains rather than
builds as a tree.
