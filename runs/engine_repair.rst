=============================================
Top repair, route and ECO after run full-3
=============================================

Run full-3 left the routed top with three classes of misses, each traced
below to the stage that caused it. The trials ran the top's stages from the
databases of full-3 (tile, floorplan, placement and clock tree unchanged),
one stage script at a time with 7 or 8 threads, and were judged in
OpenROAD with the SPEF of each corner read back, as sign-off reads it.

1. Causes
=========

Setup. The 4_3 repair stage used LVT cells only and ended at -37.8 ps
before hold repair and -52.5 ps (TNS -3.1 ns) after it. Global routing cost
another 47 ps and detailed routing 25 ps, and no stage after the tree
repaired setup again, so the routed top stood at -125.1 ps before its ECO::

    worst slack max -125.12
    worst slack min -23.18

Slew. Neither the repair stage nor the global route stage repaired slew on
routed wires. The ECO repaired 443 slew misses on the extracted wires and
then routed the whole top again, which laid other nets long: 523 pins
over 320 ps at sign-off, worst 866.6 ps.

Hold. The ECO mended hold on the extracted wires with a margin of 3 ps at
SS and FF, and its second route moved the figures by up to 20 ps: 55 scan
shift endpoints missed at FF and two at TT, which the ECO did not time.

2. Trials
=========

The trials are listed in order. Each row gives the change, the stage it
ran and what it showed.

.. table:: Trials of the repair, route and ECO stages

   ==============  ========  ==================================================  ==================================================================
   Run             Commit    Change                                              Result
   ==============  ========  ==================================================  ==================================================================
   slvt-trial-1    62ac3f6   setup repair with the SLVT cells given back         0 cells swapped to SLVT; -36.1 ps after setup repair, as with LVT
                             after ``repair_design``, SLVT buffers barred
   slvt-trial-2    3dbf020   the same on the tile's tree, four orders of the     no swap while SLVT buffers are barred, in every order; 963 swaps
                             dont-use settings                                   with the buffers free (``VTSwapSpeed`` appears in the move list)
   eco-trial-1     3dbf020   ECO with setup repair on the extracted wires        crash at the first cell swap, in the router's callback
                             (on full-3's routed database)                       (``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``)
   eco-trial-2     35df933   every resize moved after the new global route       crash in ``get_property`` on a path end made stale by a second
                                                                                 search
   route-trial-1   35df933   SLVT setup repair in the repair stage; slew, setup  repair stage: -97.8 ps to +3.2 ps after setup (275 swaps), -27.5 ps
                             and ``repair_timing -hold`` on the global routes    (TNS -78 ps) after hold; global route: a 136 ps hold cell on
                                                                                 ``st_ready``'s net put 256 store data registers at -116.8 ps
   eco-trial-3     6dc4159   ECO with hold cells at failing inputs, wider        setup -90.9 ps at SS; hold -54.8 ps at FF on 80 SRAM inputs;
                             margin behind tile outputs, SS, TT and FF (on       slew and capacitance report of 161 lines
                             full-3's routed database)
   route-trial-1   47046a7   second global route stage of the same trial: hold   global route: -70.6 ps (a scan input to ``u_tile_0_3``, an
                             cells at failing inputs, then detailed route, ECO   estimate that passes once extracted), hold -0.9 ps, 568 cells;
                                                                                 routed: -34.7 ps and -11.7 ps; after the ECO: setup -69.7 ps SS,
                                                                                 +140.1 ps TT, +190.9 ps FF, hold +0.4, +3.4 and -17.3 ps
   eco-trial-4     89cb60b   ECO with useful skew at the conversion gate, clock  on the new global routes no setup miss (+18.9 ps); detailed route
                             wires kept, signal wires routed again (on the       stopped with ``checkConnectivity`` errors, pins of clock nets not
                             routed database of route-trial-1)                   visited (``clknet_leaf_12_u_stream.output_clk`` and others)
   ==============  ========  ==================================================  ==================================================================

SLVT swap. The resizer puts its SLVT swap into the move list only when
SLVT buffers are free at the call, whatever the order of the dont-use
settings. ``allow_slvt`` in ``flow/lu_engine/repair_lib.tcl`` therefore
frees every SLVT cell (the kit's barred cells aside) around each setup
repair and bars them again after it, so slew and hold repair add LVT cells
only.

Hold cells on port nets. ``repair_timing -hold`` on the global routes put
a 136 ps cell on ``st_ready``'s net, ahead of every store data register,
as it had done in the repair stage before that stage got its own
insertion. Both the route stage and the ECO now insert ``HB1xp67`` cells
at each failing register or tile input, where setup can pay for them
(``insert_hold_cells``).

SRAM clock after the ECO's route. In eco-trial-3 the SRAM branch's feed
from the trunk end, a long single wire, came out 56 ps slower at FF after
the ECO's second route (``clkbuf_sram_root`` 135.5 ps against 79.3 ps in
full-3), so the SRAMs were clocked later than their data and 80 of their
inputs missed hold. Keeping the clock wires through the second route
(eco-trial-4) stopped the detailed router, so the ECO routes the clock
nets again and mends hold ahead of the route with a margin of 20 ps
instead of 8 ps.

Conversion registers. With SLVT the bank read paths into
``u_feed_a.converted_q`` still missed by about 70 ps at SS. Their launch
registers under the north SRAM row are clocked about 140 ps after the
conversion gate's registers at the west end (858 ps against 717 ps in
full-3), while the conversion's own outputs have 480 ps of setup to spare
and its inputs 146 ps of hold at FF. The ECO therefore feeds that gate
through four ``BUFx4`` (about 95 ps at SS, 94 ps measured on the placed
database of route-trial-1).

Slew. After route-trial-1 the remaining slew misses were 2-pin nets from
placement buffers, up to 25% over the limit after a repair with 20% margin
on the global routes. The ECO's repair on its new global routes now keeps
40% of slew and 30% of capacitance in hand.

After the clean run full-4 (runs/full_4.rst), eco-trial-6 ran the ECO of
commit 173a1c9 on the routed database of route-trial-1: the useful skew
ahead of the hold cells, and long wires split in the slew repair. Judged
in OpenROAD with the flow's SDC, it left no slew or capacitance miss,
setup -37.6 ps at SS, and hold -38.6 ps at SS, -24.7 ps at TT and -20.3 ps
at FF, on scan inputs of ``u_writeback.spine_north_q`` and
``u_feed_b.preload_q`` and on ``u_feed_b.head_data_q``. Hold still moves by
up to about 40 ps between the ECO's extracted wires and its second route,
so a hold pass on the final route, with an incremental route of the few
nets it touches, is the next step.

3. Not checked
==============

The trials were judged with OpenROAD's timer on the flow's SDC, not with
``signoff run``. The scan input paths into the tiles read about 70 ps short
on global-route parasitics and pass after extraction, in full-3 and in
route-trial-1. The ECO of commit cb6dc1b (useful skew, 20 ps hold margin,
40% slew margin) ran first in the clean run (full_4.rst) and, at the same
time, on the routed database of route-trial-1 (eco-trial-5).
