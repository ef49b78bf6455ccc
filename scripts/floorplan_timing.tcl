# ==========================================================================
# floorplan_timing.tcl  Constraint read and timing setup check
# ==========================================================================

# Run by scripts/check_floorplan.py with BLOCK, DB_IN and SDC, a list of the
# mode's files, set. The caller splits the log at the marker lines.

source flow/lib/setup.tcl

puts "floorplan timing: reading constraints"
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
puts "floorplan timing: constraints read"

check_setup -verbose
puts "floorplan timing: setup checked"

# Registers behind clock gates whose test enable is held at 1
# OpenSTA passes no clock edge through such a gate, so check_setup lists
# their inputs as unconstrained. The caller reports them as not judged.
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -quiet -of_objects $gate -filter "lib_pin_name == SE"]
  if {$enable eq "" || [sta::pin_sim_logic_value $enable] ne "1"} {
    continue
  }
  set gated [get_nets -quiet -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  foreach pin [get_pins -quiet -of_objects $gated -filter "direction == input"] {
    set register [get_full_name [get_cells -of_objects $pin]]
    set gated_registers($register) 1
    puts "floorplan timing: gated $register"
  }
}

# Outputs driven from such a register, through buffers and inverters only,
# launch nothing either.
foreach port [all_outputs] {
  set net [get_nets -quiet [get_full_name $port]]
  for {set depth 0} {$depth < 8 && $net ne ""} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[info exists gated_registers($name)]} {
      puts "floorplan timing: gated [get_full_name $port]"
      break
    }
    if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
}
puts "floorplan timing: gates listed"
