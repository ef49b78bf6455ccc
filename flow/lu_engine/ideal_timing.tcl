# ==========================================================================
# ideal_timing.tcl  lu_engine placed timing with ideal clocks
# ==========================================================================

source flow/lib/corners.tcl
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

report_worst_slack -max
report_tns
report_worst_slack -min

# Endpoints that miss by more than 5% of the period with ideal clocks are
# logic or placement, not clock.
set period [get_property [get_clocks clk] period]
set bound  [expr {-0.05 * $period}]
set count  0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
  if {[get_property $path slack] < $bound} {
    incr count
  }
}
puts [format "ideal timing: %d endpoints miss by more than %.1f ps" $count [expr {-$bound}]]

# --------------------------------------------------------------------------
# Worst paths
# --------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
