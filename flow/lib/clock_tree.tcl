# ==========================================================================
# clock_tree.tcl  Port buffers, clock tree and repair at SS and FF
# ==========================================================================

source flow/lib/corners.tcl
read_sdc $sdc_func

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

# Scan enable and test mode keep their functional case analysis. The kit's
# scan flops time SI in that mode too, so the chains get hold repair, and
# the scan enable, which no mode times, does not hold up the repair.

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Every input but the clock meets one buffer, and the input hold budget is
# then repaired behind it. The outputs have their buffers from synthesis.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels
set_propagated_clock [all_clocks]
detailed_placement

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again before any repair.
set ::clock_tree_built 1
read_sdc $sdc_func

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers added here need their supply pins joined to the grid.
global_connect

# --------------------------------------------------------------------------
# Tree report
# --------------------------------------------------------------------------

estimate_parasitics -placement
source flow/lib/clock_report.tcl
write_clock_report $reports/4_cts_clock.txt [file dirname $::env(OUT)]/slice_plan.csv

write_db $::env(OUT)
