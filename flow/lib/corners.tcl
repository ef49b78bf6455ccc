# ==========================================================================
# corners.tcl  Kit and macro views by corner after placement
# ==========================================================================

set block_name     $::env(BLOCK)
set macros         {}
set clock_rc_layer {}
source flow/$block_name/config.tcl
set platform       $::env(FLOW_HOME)/platforms/asap7

# --------------------------------------------------------------------------
# Timing libraries
# --------------------------------------------------------------------------

# Repair loads SS and FF together. A timing view loads its own corner alone,
# because with several corners every view takes the slow clock to output.
if {[info exists ::env(CORNER)]} {
  set corners [list $::env(CORNER)]
} elseif {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} else {
  set corners {SS FF}
}
define_corners {*}$corners

source $platform/liberty_suppressions.tcl
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty -corner $corner [dict get $macro lib_$corner]
    # A block's min view holds its earliest clock to output, for hold.
    if {[dict exists $macro min_$corner]} {
      read_liberty -corner $corner -min [dict get $macro min_$corner]
    }
  }
}

# --------------------------------------------------------------------------
# Stage input
# --------------------------------------------------------------------------

read_db $::env(DB_IN)
source $platform/setRC.tcl

if {$clock_rc_layer ne ""} {
  set_wire_rc -clock -layer $clock_rc_layer
}

# Repairs use LVT cells only, so the SLVT share never rises above the one
# that synthesis leaves. The kit bars every xp cell, which takes the hold
# buffers HB1xp67 to HB4xp67 too, so those are given back for hold.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}]
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
