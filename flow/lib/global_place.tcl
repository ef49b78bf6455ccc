# ==========================================================================
# global_place.tcl  Timing-driven global placement
# ==========================================================================

source flow/lib/setup.tcl
read_sdc $sdc_func

# Scan enable and test mode are left free here, so that their nets are
# buffered and shift paths are repaired as well.
unset_case_analysis [get_ports {scan_en test_mode}]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Fixed slice registers and pins stay put, and the logic is spread around
# them.
global_placement -timing_driven -routability_driven \
  -density $place_density -pad_left 1 -pad_right 1

# Partial blockages only steer global placement. The legaliser reads them as
# full blockages and cannot place the repair buffers in them, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffers added here need their supply pins joined to the grid.
global_connect

write_db $::env(OUT)
