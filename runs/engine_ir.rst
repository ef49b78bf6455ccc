=======================================
lu_engine power grid for IR, engine-ir
=======================================

Sign-off run engine-full-1 measured a static drop of 3.19% on VDD and 3.58%
on VSS in the top, against the top's share of 2.5%. The top grid in
``flow/lu_engine/pdn.tcl`` was rebuilt for it (commit 6570505, and the west
strip pair of section 4 after it). The top was placed again from the
floorplan with ``make build/lu_engine/3_place.odb THREADS=4``, on the
netlist and scan database of engine-full-1 and the routed tile of
tile-full-3. The drop of the new grid was estimated with
``analyze_power_grid`` outside sign-off, in run engine-ir-1 for the old grid
of commit f327a74 and engine-ir-2 for the new one. No sign-off run has
judged the new grid.

1. Sign-off figure
==================

The IR logs of engine-full-1 (``ir/VDD.log`` and ``ir/VSS.log`` in its
sign-off folder) end as follows::

    Net              : VDD
    Worstcase IR drop: 2.23e-02 V
    Percentage drop  : 3.19 %
    Net              : VSS
    Worstcase IR drop: 2.51e-02 V
    Percentage drop  : 3.58 %

Their voltage files put the worst points on hold cells in the top row of the
north band under bank 3, ``hold17705`` at (148.85, 317.79) um on VDD and
``hold17297`` at (153.12, 317.52) um on VSS. Tile ``u_tile_2_3`` follows at
24.2 mV on VSS and bank 3 at 21.6 mV on VDD.

2. Estimate
===========

The estimate gives each instance the power of the sign-off workload
(``power/instances.tsv`` of engine-full-1), adds 6 mW to each SRAM and gives
each tile 5.898 mW, which is the macro power of that run less the SRAMs,
shared over 16 tiles. The total is then 172.55 mW, the power of the run.
Sheet resistances are the per-micron values of the kit's ``setRC.tcl`` times
the minimum width of each layer (M8 and M9 as M7), and via resistances come
from the same file. Each net is fed only from its 56 supply points, as
1.6 um squares on M9. A database is given another grid by removing its VDD
and VSS special wiring and running ``pdn.tcl`` on it.

The estimate was first run with the old grid, as listed below. The
repaired database holds the hold cells and is within 0.06 points of
sign-off. The placed database lacks 3.96 mW of cells, most of them hold
cells in the north band, and reads 0.15 points low.

.. table:: Calibration on the old grid

   ===================================  ==========  ======  ======  =============================
   Database of engine-full-1            Power (mW)  VDD     VSS     Worst point
   ===================================  ==========  ======  ======  =============================
   final, sign-off                      172.6       3.19%   3.58%   hold cells under bank 3
   ``4_3_repair.odb``, engine-ir-1      172.6       3.19%   3.52%   ``hold17833``, ``hold17897``
   ``3_place.odb``, engine-ir-1         168.6       3.04%   3.43%   bank 3, ``u_tile_2_3``
   ===================================  ==========  ======  ======  =============================

3. Diagnosis
============

Cell rows stop 0.54 um below the SRAMs, and the SRAM grid's 2 um halo cut
every core M5 strap 2 um below them. The top five rails under each bank
(y 316.98 to 318.06 um) therefore crossed core M5 only in the pin channels,
at x 2.6, 45.8, 89.0 and 294.2 um, and the channel straps that the grid
generator adds at x 129.7, 171.0, 212.3 and 253.5 um reach only the top
rail of each net. Under bank 3 the top VDD rail met M5 about 20 um away on
either side, and the VSS rails at y 316.98 and 317.52 um only at x 88.8
and 294.0 um, while the hold cells of the bank inputs crowd into these rows.

That explains why the hold cells are worst, but not the size of the drop,
because the tiles and the SRAMs are within 0.5 points of them. Each layer
was made nearly ideal in turn on the old placement to find where the drop
lies, with the results below. Most of it is spreading in M9 and M8 around
the supply points. A supply point feeds 4.4 mA on average and up to 9.3 mA
into one 1.6 um M9 strap, and the nearest M8 strap of its net is up to
9.8 um away along it.

.. table:: Old grid with one part made ideal, engine-full-1 placement

   ======================  ======  ======
   Ideal part              VDD     VSS
   ======================  ======  ======
   none                    3.04%   3.43%
   V7 and V8               2.89%   3.31%
   M8                      1.93%   2.36%
   M9                      1.45%   1.95%
   M8, M9, V7 and V8       0.93%   1.47%
   ======================  ======  ======

4. Fix
======

The grid changes are listed below. The M8 pitch is a quarter of the 50 um
bump pitch, so a VDD and VSS pair straddles every row of supply points and
the current leaves the M9 strap within 1.5 um of the point. M8 is at its
2.0 um maximum width. The M9 straps keep their centres, so the supply
points written by ``pdn.tcl`` equal those of ``signoff/lu_engine.toml``
(checked). The SRAM halo is zero on the south side only, so the core M5
straps now run to y 317.8 and 318.1 um and cross every rail under the banks.
The rows of the west strip end at x 78.19 um, 1.08 um short of tile column
0, where the M5 pattern puts its next VDD strap, so their last 10.8 um was
fed from the west only. One more M5 pair stands 2.4 um west of the tile.
M5 to M7 over the SRAMs, the V6 and V8 cut pitches, the tile M6 to M7
connection and the M6 bands over the tiles are unchanged.

.. table:: Grid changes

   ==========  =====================================  =====================================
   Item        Old                                    New
   ==========  =====================================  =====================================
   M5          pattern of 10.8 um pitch               one more pair at x 76.90 and 77.09 um
   M8          1.6 um, 1.6 um apart, 21.6 um pitch    2.0 um, 1.0 um apart, 12.5 um pitch
   M9          1.6 um, 1.6 um apart, 21.6 um pitch    2.2 um, 1.0 um apart, 21.6 um pitch
   SRAM halo   2.0 um on every side                   2.0 um west, east and north, 0 south
   ==========  =====================================  =====================================

Lighter grids were tried on the old placement, without the west strip
pair, as listed below. M8 at a 25 um pitch carries about as much metal as
the old M8. On the rows of supply points it takes the drop to 1.96%, and
midway between them it is worse than the old grid, so the position of M8
matters more than its amount.

.. table:: Grid trials on the engine-full-1 placement

   ===============================================  ======  ======
   Grid                                             VDD     VSS
   ===============================================  ======  ======
   old                                              3.04%   3.43%
   halo and 2.2 um M9 only                          2.81%   3.05%
   and M8 2.0 um, 25 um pitch, midway between rows  3.90%   3.51%
   and M8 2.0 um, 25 um pitch, on the rows          1.96%   1.96%
   and M8 2.0 um, 12.5 um pitch (commit 6570505)    1.62%   1.61%
   ===============================================  ======  ======

5. Results
==========

The new grid was estimated on two databases in run engine-ir-2, as listed
below. On the repaired database of engine-full-1, which matched sign-off on
the old grid, the north band hold cells drop to 5.5 mV on VDD and 5.4 mV on
VSS (from 22.3 and 24.6 mV), and bank 3 is now the worst point on both
nets, followed by the east tiles. Without the west strip pair (commit
6570505 alone) the same database gave 1.80% on VDD, at ``wire14360`` on the
east end of a west strip row. The pair takes that buffer from 12.6 to
3.4 mV.

.. table:: Estimated drop, old and new grid

   ===================================  =====  ======  ======  ==================================
   Database                             Grid   VDD     VSS     Worst point
   ===================================  =====  ======  ======  ==================================
   engine-full-1, ``4_3_repair.odb``    old    3.19%   3.52%   hold cells under bank 3
   engine-full-1, ``4_3_repair.odb``    new    1.64%   1.62%   bank 3
   engine-full-1, ``3_place.odb``       old    3.04%   3.43%   bank 3, ``u_tile_2_3``
   engine-ir-2, ``3_place.odb``         new    1.70%   1.88%   ``wire14360`` at (132.25, 351.54)
   ===================================  =====  ======  ======  ==================================

On the engine-ir-2 placement the worst point is a BUFx24 in the pin channel
between banks 2 and 3, 1.9 mV below bank 3. With the tile's 0.39% the sums
are 2.09% and 2.27% on that placement (without hold cells) and 2.03% and
2.01% on the repaired database of engine-full-1, against 3%.

``check_power_grid`` finds both nets connected in the ``pdn.tcl`` stage of
engine-ir-2. A global route of the engine-ir-2 placement with the flow's
layers and adjustments ends with no overflow after 4 extra iterations, as
does the same route of the engine-full-1 placement. The routing resources
that the router derives are listed below. Most of the loss is the via
stacks of the west strip pair.

.. table:: Routing resources after derating

   =====  =============  =============  ======
   Layer  Old grid       New grid       Loss
   =====  =============  =============  ======
   M2     1,607,506      1,607,364      0.01%
   M3     2,281,542      2,279,088      0.11%
   M4     1,707,069      1,705,975      0.06%
   M5     1,917,568      1,914,543      0.16%
   M6     2,049,752      2,049,752      0.00%
   M7     2,159,578      2,159,485      0.00%
   =====  =============  =============  ======

``scripts/check_floorplan.py`` passes its supply mesh and tile keep-out
items on the engine-ir-2 placement (32 M8 straps of each net). Its
``check_setup shift`` item fails there with 2,456 unconstrained endpoints,
as it does on the engine-full-1 placement with the old grid.

6. Open
=======

* The new grid has not been through a sign-off run. The hold cells of the
  new placement are not known until the clock tree and repair run again.
* Buffers in the pin channels hang on the one M5 pair that the grid
  generator adds there, under the M6 straps that also feed the SRAMs. More
  M5 in the channels would take room from the SRAM pin escapes, so none was
  added.
* DRC and LVS of the wider M8 and M9 straps and their vias were not run.
  The M8 and M9 spacing of 1.0 um equals the wide-metal spacing of the
  technology LEF, and M8 is at its maximum width.
* The top's views (abstract, GDS) were not rebuilt with the new grid.
