=========================================
lu_engine placement, run engine-place-2
=========================================

Run 2 keeps the floorplan of run 1 and adds two things: the column
broadcast register is fixed over the middle of the north edge, and the
channels between tiles are held to a placement density of 25% by partial
blockages. A variant without the blockages was placed beside it.

After run 1 the channels held 5,400 logic cells, 3,250 repair buffers and
255 of the reciprocal's 311 named cells. With the channels at 25% they hold
116 logic cells and 999 buffers, and the reciprocal sits at the west end
of the north band with the pivot search and the sequencer in the west
strip beside it. The reciprocal's worst path lost most of its wire::

    slack_ps   cell   buffers   wire   levels   startpoint -> endpoint
      -284.0   1141       219     98       32   step_q[5] -> partial_high_q[38]   (first placement)
       -87.2   1195        66     11       33   step_q -> partial_low_q            (engine-place-2)

.. table:: Global placement with and without the channel blockages

   ==========================  ==============  ================
   Figure                      no blockage     25% (this run)
   ==========================  ==============  ================
   setup WNS                   -207.9 ps       -87.2 ps
   setup TNS                   -7.47 ns        -5.44 ns
   failing endpoints           88              136
   ==========================  ==============  ================

The remaining misses are the reciprocal's own depth (up to 1,195 ps of
gates), ``ld_ready`` and the load register enable behind it. Soft
blockages were tried later, on the floorplan of run 4. They keep global
placement out of the channels altogether, and its buffers with it, so the
column broadcast and the tile resets ran unbuffered across the array:
-575.2 ps and -13.12 ns, against -102.6 ps and -5.63 ns with the partial
blockages. The partial blockages were kept.

A global route with three congestion iterations left 7,036 overflowing
gcells (5,707 for the first placement), 3,975 of them vertical over the
array, where the spine converged on the write-back in the north-west.
Run 3 takes that up.
