=========================================
lu_engine placement, run engine-place-3
=========================================

The global route of run 2 overflowed over the array, on gcells of no
vertical capacity, with the spine nets as the sources::

    violation type: Vertical congestion
        srcs: net:u_writeback.spine_south_q\[16\]$_DFF_P_.Q
        comment: capacity:0 usage:1 overflow:1
        bbox = (126.5400, 82.0800) - (127.1100, 82.6500) on Layer -

The capture registers stood under their lanes, but the other end of the
spine and the store registers were placed with the write-back in the
north-west, so the 512 spine and store nets ran diagonally and crowded
over tile column 0. Run 3 fixes ``spine_north_q`` and ``store_north_q``
over the drain pin of their lane, behind the C preload rows, and
``spine_south_q`` under the capture rows, so each bit runs straight up or
down its own column.

.. table:: Global route overflow, three congestion iterations

   ==================================  ==============  ================
   Region                              engine-place-2  engine-place-3
   ==================================  ==============  ================
   array and west strip, vertical      3,975           2,607
   array and west strip, horizontal    1,170           1,187
   north band, horizontal              1,223           1,314
   SRAM row, horizontal                663             754
   total                               7,036           5,866
   ==================================  ==============  ================

At global placement the run gave -150.9 ps and -7.02 ns. The reciprocal's
paths moved by up to 64 ps between runs 2 and 3 with nothing changed near
them, which is the spread of global placement here, so timing did not
decide this run. The north band overflow sits between the pin channels of
banks 3 and 4, where the read data of all eight banks meets the A, B and
C bus multiplexers (``read_data``, ``write_data`` and ``b_bus`` are the
sources). It belongs to the read bus structure and is left to the first
detailed route.

A variant at a placement density of 0.50 in place of 0.60 gave 5,607
overflowing gcells, -138.5 ps and -4.75 ns, inside the same spread, and
was not taken. The overflow of every run was read after three congestion
iterations only, and no run was routed in detail.
