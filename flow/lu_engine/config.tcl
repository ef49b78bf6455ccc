# ==========================================================================
# config.tcl  lu_engine block settings
# ==========================================================================

set top           lu_engine
set sdc_func      constraints/lu_engine.func.sdc
set platform_dir  $::env(FLOW_HOME)/platforms/asap7

# Macros: the tile from its routed build, with a view and a min view (its
# earliest clock to output) for each corner, and the SRAM from the kit. The SRAM has a typical view only, which serves
# every corner.
set tile_lef     build/lu_tile/6_final.lef
set tile_views   [dict create SS build/lu_tile/views/lu_tile_SS.lib \
                   FF build/lu_tile/views/lu_tile_FF.lib TT build/lu_tile/views/lu_tile_TT.lib]
set sram_lib     $platform_dir/lib/NLDM/fakeram7_256x256.lib
set macros [list \
  [dict create name lu_tile lef $tile_lef lib [dict get $tile_views SS] \
     lib_SS [dict get $tile_views SS] lib_FF [dict get $tile_views FF] lib_TT [dict get $tile_views TT] \
     min_SS build/lu_tile/views/lu_tile_SS_min.lib min_FF build/lu_tile/views/lu_tile_FF_min.lib \
     min_TT build/lu_tile/views/lu_tile_TT_min.lib] \
  [dict create name fakeram7_256x256 lef $platform_dir/lef/fakeram7_256x256.lef \
     lib $sram_lib lib_SS $sram_lib lib_FF $sram_lib lib_TT $sram_lib]]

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

# Clock tree and repair
# Clock wires are routed on M4 to M7, nearer M5 than the kit's estimate, so
# unrouted clock wires are timed with the M5 RC.
set clock_rc_layer         M5
set clock_cluster_size     14
set clock_cluster_diameter 20
set clock_delay_unit       26
set sram_clock_lead        145
# Global and detailed routing took 47 and 25 ps of setup from the repaired
# tree's figure in run full-3, so each repair ahead of them keeps a margin.
set setup_margin           30
set route_setup_margin     25
set eco_setup_margin       10
set setup_passes           100
set hold_margin            10
set hold_buffer_percent    20

# Global routing. Cells fill a tenth of the free core, so the lower layers
# keep their usual margin, while M6 and M7, which cross the tiles, keep
# only a small one.
set layer_adjustments {M2 0.30 M3 0.20 M4 0.20 M5 0.20 M6 0.10 M7 0.10}
set congestion_iterations 50
