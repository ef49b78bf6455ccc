# ==========================================================================
# gate_enable_audit.tcl  Input ports that reach clock gate enables
# ==========================================================================

# Run in sta on synthesized netlists. Prints one line a port that reaches
# an enable, "gate enable audit: N of M ports reach an enable" last, and
# exits with an error if any port does.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_256x256.lib

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ENGINE_NETLIST)
link_design lu_engine

# --------------------------------------------------------------------------
# Clocks and inputs
# --------------------------------------------------------------------------

create_clock -name clk      -period 1.25 [get_ports clk]
create_clock -name ring_clk -period 2.50 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk

set clock_ports [list clk ring_clk]
set inputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input" && $name ni $clock_ports} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk [get_ports $inputs]

# --------------------------------------------------------------------------
# Enables
# --------------------------------------------------------------------------

set enables {}
foreach cell [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *] {
  lappend enables [get_pins [get_full_name $cell]/ENA]
}
puts "gate enable audit: [llength $inputs] input ports, [llength $enables] enables"

# Paths through the clear pins of the reset synchronizers are listed apart.
# They carry only the asynchronous assertion of a reset, which opens every
# gate, and timing does not follow them.
proc audit {label} {
  global inputs enables
  set count 0
  foreach port $inputs {
    set ends [find_timing_paths -from $port -to $enables -unconstrained -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $ends] > 0} {
      incr count
      set names [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]]
      puts "gate enable audit: $label [get_full_name $port] reaches [llength $names] enables, first [lindex $names 0]"
    }
  }
  return $count
}

set reaching [audit "data"]
set sta_preset_clear_arcs_enabled 1
set clearing [audit "clear"]
puts "gate enable audit: $reaching of [llength $inputs] ports reach an enable, [expr {$clearing - $reaching}] more through a reset clear"
if {$reaching > 0} {
  error "gate enable audit: $reaching ports reach a clock gate enable"
}
