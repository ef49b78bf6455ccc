# ==========================================================================
# skew_loop_bad.tcl  Planted late loop register for scripts/clock_skew.py
# ==========================================================================

# Sourced after the SDC. The clock wire to one register of the align-add
# loop of one tile copy, in a PE's interior and on no slice or port path, is
# given 150 ps by an SDF interconnect delay, so that the register's clock
# arrives far more than 80 ps after the rest of its tile. The SDF is
# written beside the run's other files, or in the temporary folder.
set planted_tile     u_tile_1_2
set planted_register u_pe_1_1/add_sum_q\[13\]
set planted_delay_ps 150

set planted_cell {}
foreach cell [get_cells $planted_tile/*] {
  if {[get_full_name $cell] eq "$planted_tile/$planted_register"} {
    set planted_cell $cell
  }
}
if {$planted_cell eq ""} {
  error "planted case: no register $planted_tile/$planted_register"
}
set planted_clock {}
foreach pin [get_pins -of_objects $planted_cell] {
  if {[string match */CLK [get_full_name $pin]]} {
    set planted_clock $pin
  }
}
if {$planted_clock eq ""} {
  error "planted case: $planted_tile/$planted_register has no CLK pin"
}
set planted_driver [get_pins -quiet -of_objects [get_nets -of_objects $planted_clock] -filter "direction == output"]
if {[llength $planted_driver] != 1} {
  error "planted case: [llength $planted_driver] drivers of [get_full_name $planted_clock]"
}

# A pin of the copy as SDF names it: the copy, then the cell's own name
# with its dividers and brackets escaped, then the pin.
proc planted_sdf_pin {tile pin} {
  set name [get_full_name $pin]
  set local [string range $name [string length $tile/] end]
  set cell [string range $local 0 [expr {[string last / $local] - 1}]]
  set port [string range $local [expr {[string last / $local] + 1}] end]
  return "$tile/[string map {/ \\/ [ \\[ ] \\]} $cell]/$port"
}

set planted_folder [expr {[info exists ::env(WORK)] ? $::env(WORK) : "/tmp"}]
set planted_sdf [file join $planted_folder skew_loop_bad.sdf]
set handle [open $planted_sdf w]
puts $handle "(DELAYFILE"
puts $handle " (SDFVERSION \"3.0\")"
puts $handle " (DESIGN \"lu_engine\")"
puts $handle " (DIVIDER /)"
puts $handle " (TIMESCALE 1ps)"
puts $handle " (CELL"
puts $handle "  (CELLTYPE \"lu_engine\")"
puts $handle "  (INSTANCE)"
puts $handle "  (DELAY"
puts $handle "   (ABSOLUTE"
puts $handle "    (INTERCONNECT [planted_sdf_pin $planted_tile $planted_driver]\
  [planted_sdf_pin $planted_tile $planted_clock] (${planted_delay_ps}::${planted_delay_ps})\
  (${planted_delay_ps}::${planted_delay_ps}))"
puts $handle "   )"
puts $handle "  )"
puts $handle " )"
puts $handle ")"
close $handle
read_sdf $planted_sdf
puts "planted case: [get_full_name $planted_driver] to [get_full_name $planted_clock] $planted_delay_ps ps"
