# ==========================================================================
# flat_timing_bad.tcl  Planted slow tile copy for scripts/flat_timing.py
# ==========================================================================

# Sourced after the SDC by scripts/flat_timing.py --extra. Every cell of one
# copy is made 60% slower, so that copy's own loops miss setup at SS while
# the other fifteen keep their slack.
set_timing_derate -late 1.6 -cell_delay [get_cells u_tile_2_1/*]
