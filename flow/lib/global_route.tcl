# ==========================================================================
# global_route.tcl  Global route and repair on routed parasitics
# ==========================================================================

source flow/lib/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_func

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
tee -file $reports/5_1_congestion.txt {
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion.rpt -verbose
}

# Buffers added here need their supply pins joined to the grid.
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

write_db $::env(OUT)
