# ==========================================================================
# views.tcl  lu_engine timing view of one corner
# ==========================================================================

source flow/lib/corners.tcl

set corner $::env(CORNER)
set views  [file dirname $::env(OUT)]
file mkdir $views

read_spef build/$block_name/6_final.spef

# The view is written with no driver on the clock ports, because the model
# would count that cell into every arc.
set ::clock_tree_built 1
set ::timing_view      1
read_sdc $sdc_func
write_timing_model -library_name ${top}_$corner $::env(OUT).body

set handle [open $::env(OUT) w]
puts $handle "/* $top $corner timing view, written by flow/lu_engine/views.tcl */"
set body [open $::env(OUT).body]
fcopy $body $handle
close $body
close $handle
file delete $::env(OUT).body

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
