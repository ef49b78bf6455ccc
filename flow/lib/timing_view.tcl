# ==========================================================================
# timing_view.tcl  Liberty view and parasitics of one corner
# ==========================================================================

source flow/lib/corners.tcl
source flow/lib/view_ports.tcl

set corner  $::env(CORNER)
set views   [file dirname $::env(OUT)]
set reports [file dirname $views]/reports
file mkdir $views $reports

# The timer reads the extracted SPEF back. Straight after extract_parasitics
# it times with pin capacitance alone in this OpenROAD build.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# The view is written with no driver on its ports, because the level above
# drives them with its own cells and the model would count this one into
# every arc a second time. The corner report below is timed the same way.
set ::clock_tree_built 1
set ::timing_view      1
read_sdc_undriven $sdc_func $::env(OUT).sdc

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

# --------------------------------------------------------------------------
# View
# --------------------------------------------------------------------------

# write_timing_model adds the load of its table to the arrival at the port,
# so the outputs are written unloaded. The SPEF is read again, because the
# timer keeps the reduced nets that it made with the SDC load.
set_load 0 [all_outputs]
read_spef $views/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $::env(OUT).body

# The max view takes the derated checks and the latest clock to output, the
# min view beside it the earliest (flow/lib/view_ports.tcl).
write_port_views $::env(OUT).body $::env(OUT) [file rootname $::env(OUT)]_min.lib \
  "/* $top $corner timing view, written by flow/lib/timing_view.tcl */"
file delete $::env(OUT).body
puts "timing view: $::env(OUT)"
