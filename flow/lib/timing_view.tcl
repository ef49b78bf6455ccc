# ==========================================================================
# timing_view.tcl  Liberty view and parasitics of one corner
# ==========================================================================

source flow/lib/corners.tcl

set corner  $::env(CORNER)
set views   [file dirname $::env(OUT)]
set reports [file dirname $views]/reports
file mkdir $views $reports

# The timer reads the extracted SPEF back. Straight after extract_parasitics
# it times with pin capacitance alone in this OpenROAD build.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# The view is written with no driver on the clock port, because the model
# would count that cell into every arc.
set ::clock_tree_built 1
set ::timing_view      1
read_sdc $sdc_func
write_timing_model -library_name ${top}_$corner $::env(OUT).body
set handle [open $::env(OUT) w]
puts $handle "/* $top $corner timing view, written by flow/lib/timing_view.tcl */"
set body [open $::env(OUT).body]
fcopy $body $handle
close $body
close $handle
file delete $::env(OUT).body

# --------------------------------------------------------------------------
# Corner report
# --------------------------------------------------------------------------

set summary $reports/6_final_${corner}_timing.txt
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 > $summary
report_checks -path_delay min -digits 1 >> $summary
tee -file $summary -append {report_worst_slack -max -digits 1}
tee -file $summary -append {report_tns -max -digits 1}
tee -file $summary -append {report_worst_slack -min -digits 1}
tee -file $summary -append {report_tns -min -digits 1}
tee -file $summary -append {report_clock_skew -digits 1}

source flow/lib/clock_report.tcl
write_clock_report $reports/6_final_${corner}_clock.txt [file dirname $views]/slice_plan.csv
puts "timing view: $::env(OUT)"
