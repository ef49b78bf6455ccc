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

# Clock tree
set clock_wire_layer        M5
set clock_root_buffer       BUFx12_ASAP7_75t_L
set clock_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size      20
set clock_cluster_diameter  40

# Repair after the tree, in ps
set setup_margin  25
set hold_margin   15

# Global route
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# Fill, largest first
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
  DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
