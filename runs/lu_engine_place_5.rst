=========================================
lu_engine placement, run engine-place-5
=========================================

Built with ``make engine-place THREADS=8`` at commit e58f0ed with the
floorplan of run 4, on the RTL whose stream data registers are gated. That
RTL synthesizes to 34,769 cells (4,820 um2), against 38,027 for the
netlist of runs 1 to 4, and the load register enable paths of those runs
are gone with it.

The worst endpoints fall into three groups::

    slack_ps   cell   buffers   wire   levels   span_um   startpoint -> endpoint
      -145.7    103       421    220        1       189   u_feed_b.shift_q -> u_tile_0_3/col_ctrl[0]
       -63.7   1124       114     15       30        42   u_recip.step_q -> u_recip.partial_low_q
       -34.7    434       165     88       13       280   u_sequencer.command_q -> ld_ready

.. table:: Failing endpoints by cause

   =================================  =========  ===========  ==========  ===========
   Cause                              Endpoints  Worst (ps)   TNS (ns)    Kind
   =================================  =========  ===========  ==========  ===========
   drain shift broadcast to tiles     7          -145.7       -0.60       distance
   reciprocal Newton multiply         45         -63.7        -1.29       RTL depth
   ``ld_ready`` behind a compare      1          -34.7        -0.03       both
   =================================  =========  ===========  ==========  ===========

The broadcast has one gate and 641 ps of buffers and wire over 189 um,
because global placement strung its buffers in a chain. The reciprocal
paths spend 1,020 to 1,142 ps in 26 to 31 gates within 42 um, which no
placement can recover. ``ld_ready`` leaves a 652 ps port budget and spends
434 ps in the compare of the take count against the beat total.

.. table:: Placed engine, SS, ideal clocks

   ======================  ================
   Figure                  engine-place-5
   ======================  ================
   die (um)                334.4 x 382.3
   cells placed            39,419
   cell area (um2)         5,986
   utilization             59.5%
   SLVT share              2.7%
   setup WNS               -145.7 ps
   setup TNS               -1.93 ns
   hold WNS (no repair)    -134.1 ps
   global route overflow   5,590 gcells
   ======================  ================

The stages took 188 s for synthesis, 137 s from the scan swap to the
power grid, 202 s for global placement and 40 s for repair, legalisation,
the report and the picture. The floorplan check passes every item except
``check_setup``: in ``func`` the 8 array scan outputs are unconstrained
until the chains are stitched, and in ``shift`` 2,464 endpoints behind
clock-gated registers are unconstrained, the same count as on the first
placement's database. Hold was not repaired, the overflow was read after
three congestion iterations, and no clock tree or detailed route was run.
