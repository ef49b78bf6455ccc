# ==========================================================================
# setup.tcl  Kit views and stage input for OpenROAD
# ==========================================================================

set block_name $::env(BLOCK)
set macros     {}
source flow/$block_name/config.tcl
set platform   $::env(FLOW_HOME)/platforms/asap7

# --------------------------------------------------------------------------
# Timing libraries, SS corner
# --------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty [dict get $macro lib]
}

# --------------------------------------------------------------------------
# Stage input
# --------------------------------------------------------------------------

if {[file extension $::env(DB_IN)] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macros {
    read_lef [dict get $macro lef]
  }
  read_verilog $::env(DB_IN)
  link_design $top
} else {
  read_db $::env(DB_IN)
}

source $platform/setRC.tcl

# Repairs use LVT cells only, so the SLVT share never rises above the one
# that synthesis leaves.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}]
