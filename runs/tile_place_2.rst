=====================================
lu_tile placement, run tile-place-2
=====================================

Built with ``make tile-place THREADS=4`` at commit eb9cc51 (tile inputs
unchanged since 8ab8433). The run decided that the tile meets the
placement target of the trial netlist, a setup WNS no worse than -62 ps at
SS with 5% OCV, 38 ps of uncertainty, scan flops and clock gates.

Synthesis maps for a 1,000 ps target, below the 1,250 ps period. At the
full period the accumulate loop missed by 5 ps before placement, and at
1,000 ps it kept 88 ps for the same area. Repairs use LVT only, so the
SLVT share can only fall after synthesis. The 664 slice registers stay on
their planned sites through legalisation.

The worst path is stage 1 of the accumulate loop, from the zero flag of
accumulator 1 through the align and add to ``add_sum_q[27]``::

    1169.5 ^ u_pe_0_1/add_sum_q[27]/D (SDFHx1_ASAP7_75t_L)
    1175.2   data required time
       5.7   slack (MET)

.. table:: Tile before and after the run

   ======================  ==============  ==============
   Figure                  tile-place-1    tile-place-2
   ======================  ==============  ==============
   synthesized cells       11,112          12,303
   die (um)                51.5 x 51.3     53.2 x 53.5
   utilization             58.6%           58.2%
   setup WNS at SS         +12.4 ps        +5.7 ps
   setup TNS               0               0
   hold WNS (no repair)    -68.0 ps        -68.0 ps
   SLVT share              9.8%            10.7%
   ======================  ==============  ==============

The difference between the two is the tile RTL of the first bench fixes
(the drain gate forced on in reset) and the scan swap before the
floorplan, which sizes the die from the scan netlist. Hold is not
repaired at placement: the -68 ps are the 60 ps input hold budget at the
tile's inputs, which the clock tree stage repairs. Clock tree, routing
and sign-off timing were not run.
