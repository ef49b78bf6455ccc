# ==========================================================================
# lu_tile.shift.sdc  Tile constraints, scan shift mode
# ==========================================================================

# Port budgets in ps, from the mean clock arrival at the tile's registers
set input_max    5000
set input_min    -60
set output_max   5000
set output_min   0

# --------------------------------------------------------------------------
# Shift clock
# --------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan enable is high throughout scan shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high throughout scan shift.
set_case_analysis 1 [get_ports test_mode]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# A timing view is written with no driver on the clock port, because the
# model would add that cell's delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set tile_clock [at_mean_arrival clk]

# Operand and drain hops
set hop_inputs  [get_ports {a_in_* b_in_* d_in_*}]
set hop_outputs [get_ports {a_out_* b_out_* d_out_*}]
set_input_delay  {*}$tile_clock -max $input_max  $hop_inputs
set_input_delay  {*}$tile_clock -min $input_min  $hop_inputs
set_output_delay {*}$tile_clock -max $output_max $hop_outputs
set_output_delay {*}$tile_clock -min $output_min $hop_outputs

# Column broadcast, reset and scan
set control_inputs [get_ports {col_ctrl* rst scan_en test_mode scan_in*}]
set_input_delay  {*}$tile_clock -max $input_max  $control_inputs
set_input_delay  {*}$tile_clock -min $input_min  $control_inputs
set_output_delay {*}$tile_clock -max $output_max [get_ports scan_out*]
set_output_delay {*}$tile_clock -min $output_min [get_ports scan_out*]
