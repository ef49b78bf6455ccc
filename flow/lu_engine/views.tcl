# ==========================================================================
# views.tcl  lu_engine timing view of one corner
# ==========================================================================

source flow/lib/corners.tcl
source flow/lib/view_ports.tcl

set corner $::env(CORNER)
set views  [file dirname $::env(OUT)]
file mkdir $views

read_spef build/$block_name/6_final.spef

set ::clock_tree_built 1
set ::timing_view      1
read_sdc_undriven $sdc_func $::env(OUT).sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# write_timing_model adds the load of its table to the arrival at the port,
# so the outputs are written unloaded. The SPEF is read again, because the
# timer keeps the reduced nets that it made with the SDC load.
set_load 0 [all_outputs]
read_spef build/$block_name/6_final.spef
write_timing_model -library_name ${top}_$corner $::env(OUT).body

write_port_views $::env(OUT).body $::env(OUT) [file rootname $::env(OUT)]_min.lib \
  "/* $top $corner timing view, written by flow/lu_engine/views.tcl */"
file delete $::env(OUT).body
