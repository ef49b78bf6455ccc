# ==========================================================================
# lu_engine.func.sdc  Engine constraints, functional mode
# ==========================================================================

# Port budgets in ps, from the mean clock arrival at the registers
set core_max     560
set core_min     0
set ring_max     5000
set ring_min     0

# Bounds in ps on the clock crossings and the raw resets
set crossing_max 1250
set reset_max    1250

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 38 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------

# Scan enable is low in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional mode.
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so its arcs and checks carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_256x256]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# A timing view is written with no driver on the clock ports, because the
# model would add that cell's delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 5 [all_outputs]

# --------------------------------------------------------------------------
# Core clock ports
# --------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Load and store streams, busy
set stream_inputs  [get_ports {ld_valid ld_data* st_ready}]
set stream_outputs [get_ports {ld_ready st_valid st_data* busy}]
set_input_delay  {*}$core_clock -max $core_max $stream_inputs
set_input_delay  {*}$core_clock -min $core_min $stream_inputs
set_output_delay {*}$core_clock -max $core_max $stream_outputs
set_output_delay {*}$core_clock -min $core_min $stream_outputs

# Scan ports of the array and core chains
set scan_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] \
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay  {*}$core_clock -max $core_max $scan_inputs
set_input_delay  {*}$core_clock -min $core_min $scan_inputs
set_output_delay {*}$core_clock -max $core_max $scan_outputs
set_output_delay {*}$core_clock -min $core_min $scan_outputs

# In func, scan_en is held at 0, so every scan flop takes its D input and a
# core scan input is never captured. The kit's scan flop gives its SI pin a
# setup check with no condition on SE, so case analysis alone leaves these
# paths timed against the 560 ps budget, which they only need in shift
# (lu_engine.shift.sdc times them at the 10 ns shift period). Their setup is
# not timed here; their hold stays timed in both modes. The top bench drives
# every scan input at random on each falling clock edge while scan_en is 0,
# and every run must stay bit-exact, on the RTL and on the netlists.
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] \
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]

# --------------------------------------------------------------------------
# Ring clock ports
# --------------------------------------------------------------------------

# Ring flits and node address
set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_node_id*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay  {*}$ring_clock -max $ring_max $ring_inputs
set_input_delay  {*}$ring_clock -min $ring_min $ring_inputs
set_output_delay {*}$ring_clock -max $ring_max $ring_outputs
set_output_delay {*}$ring_clock -min $ring_min $ring_outputs

# Ring scan chain
set_input_delay  {*}$ring_clock -max $ring_max [get_ports {scan_in[10]}]
set_input_delay  {*}$ring_clock -min $ring_min [get_ports {scan_in[10]}]
set_output_delay {*}$ring_clock -max $ring_max [get_ports {scan_out[10]}]
set_output_delay {*}$ring_clock -min $ring_min [get_ports {scan_out[10]}]

# --------------------------------------------------------------------------
# Asynchronous resets
# --------------------------------------------------------------------------

# Each reset gets a zero delay on its own clock, so that no input is left
# without one, and the bound below, counted from the pin, replaces its
# recovery check.
set_input_delay  {*}$core_clock 0 [get_ports rst_n]
set_input_delay  {*}$ring_clock 0 [get_ports ring_rst_n]

# Both resets assert asynchronously and are released through a synchroniser
# in each domain, so only their spread to the synchronisers is bounded, to
# one core period.
set_max_delay $reset_max -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# A raw reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# --------------------------------------------------------------------------
# Clock crossings
# --------------------------------------------------------------------------

# The ring crossing holds its data stable while the toggle passes a
# synchroniser, so only the skew between its bits needs a bound, one core
# period.
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound holds from the ring clock to the core clock.
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold does not apply between the unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold does not apply between the unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
