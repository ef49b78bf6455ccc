# ==========================================================================
# config.tcl  lu_engine block settings
# ==========================================================================

set top           lu_engine
set sdc_func      constraints/lu_engine.func.sdc
set platform_dir  $::env(FLOW_HOME)/platforms/asap7

# Macros: the tile from its own build, the SRAM from the kit
set macros [list \
  [dict create name lu_tile lef build/lu_tile/abstract.lef lib build/lu_tile/abstract.lib] \
  [dict create name fakeram7_256x256 lef $platform_dir/lef/fakeram7_256x256.lef \
     lib $platform_dir/lib/NLDM/fakeram7_256x256.lib]]

# Synthesis
# The tile is hardened on its own, so the top reads its RTL as a black box.
set keep_modules  {}
set blackboxes    {lu_tile}
set synth_vts     {LVT SLVT}
set abc_delay     1000

# Power grid, shared by the pin plan and the grid
set m5_strap_width    0.12
set m5_strap_spacing  0.072
set m5_strap_pitch    10.8
set m5_strap_offset   0.3

# Placement
set signal_layers  M2-M7
set clock_layers   M4-M7
set place_density  0.60
