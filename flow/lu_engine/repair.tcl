# ==========================================================================
# repair.tcl  lu_engine setup and hold repair at SS and FF
# ==========================================================================

source flow/lib/corners.tcl
source flow/lu_engine/repair_lib.tcl

# Port budgets follow the tree once it is built, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------

# Scan enable and test mode are left free here, so that their nets are
# buffered for shift as well.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design

# --------------------------------------------------------------------------
# Setup
# --------------------------------------------------------------------------

# Setup is repaired in functional mode. With scan enable free, every scan
# enable pin would be timed at the core clock from the port.
# LVT alone left -37.8 ps at this stage and -123.7 ps at sign-off (run
# full-3), so setup repair may swap cells to SLVT.
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_worst_slack -max
allow_slvt 1
repair_timing -setup -setup_margin $setup_margin -max_passes $setup_passes -repair_tns 100
allow_slvt 0
report_worst_slack -max

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------

# Hold is repaired with scan enable free, so the shift paths from QN to SI
# are covered too. Sign-off times each corner in a session of its own and
# hold at the top loses a few ps in flat timing, so it keeps a margin.
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min

# An input port that misses hold at one register gets its hold cells at
# that register's input. Left to repair_timing, they went on the port's
# net, ahead of every register that it reaches: the 256 store data
# registers behind st_ready then missed setup by 220 ps.
set port_inputs [all_inputs -no_clocks]
set port_cells  0

# A port whose paths miss hold and have setup to spare gets its delay
# cells once, behind its port buffer, ahead of the registers that it
# reaches. Each ld_data bit reaches the stream's main and skid registers,
# and a cell at each register took 1,829 cells in clock-trial-9.
set block [ord::get_db_block]
set port_names {}
foreach port $port_inputs {
  lappend port_names [get_full_name $port]
}
for {set pass 0} {$pass < 4} {incr pass} {
  set inserted 0
  foreach name [lsort $port_names] {
    set port [get_ports $name]
    if {[get_property $port slack_min] >= $hold_margin || [get_property $port slack_max] < 150} {
      continue
    }
    set loads [[[$block findBTerm $name] getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name hold_port_$port_cells -net_name hold_port_net_$port_cells
    incr port_cells
    incr inserted
  }
  if {$inserted == 0} {
    break
  }
}
puts "repair: $port_cells hold cells behind input port buffers"
for {set pass 0} {$pass < 4} {incr pass} {
  set ends [find_timing_paths -path_delay min -from $port_inputs -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set pins {}
  foreach path_end $ends {
    lappend pins [get_property $path_end endpoint]
  }
  foreach pin [sort_pins $pins] {
    if {[get_property $pin is_port]} {
      continue
    }
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name hold_port_$port_cells -net_name hold_port_net_$port_cells
    incr port_cells
  }
}
puts "repair: $port_cells hold cells at registers behind input ports"
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations \
  -max_buffer_percent $hold_buffer_percent
report_worst_slack -min
set_case_analysis 0 [get_ports {scan_en test_mode}]

# --------------------------------------------------------------------------
# Legalise
# --------------------------------------------------------------------------

# No mirroring pass: in run det-1 it flipped two hold cells differently in
# two runs from the same database, and the top did not repeat.
detailed_placement
check_placement

# Buffers added here need their supply pins joined to the grid.
global_connect

report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $::env(OUT)
