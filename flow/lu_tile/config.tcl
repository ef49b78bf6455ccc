# ==========================================================================
# config.tcl  lu_tile block settings
# ==========================================================================

set top           lu_tile
set sdc_func      constraints/lu_tile.func.sdc

# Synthesis
set keep_modules  {lu_pe}
set synth_vts     {LVT SLVT}
# ABC is aimed at the logic left in a cycle at SS (1,250 ps less clock to
# output, setup, uncertainty and OCV), less about 70 ps for wires.
set abc_delay     1000

# Power grid, shared by the pin plan and the grid
set m5_strap_width    0.12
set m5_strap_spacing  0.072
set m5_strap_pitch    5.4
set m5_strap_offset   0.3

# Placement
set signal_layers  M2-M6
set clock_layers   M4-M6
set place_density  0.65
