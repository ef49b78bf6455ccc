# ==========================================================================
# points.tcl  Places and slack of a change's splice points
# ==========================================================================

source flow/lib/corners.tcl
source eco/eco_lib.tcl

set splice  [read_splice $::env(SPLICE)]
set timing  [eco_read_constraints]
set handle  [open $::env(OUT) w]
puts $handle "# splice points of [file tail [file dirname $::env(SPLICE)]], SS, $timing"

foreach entry [dict get $splice input] {
  lassign $entry port pin
  lassign [eco_centre [[eco_iterm $pin] getInst]] x y
  puts $handle [format "input   %-22s %-40s %9.3f %9.3f" $port $pin $x $y]
}

# Setup slack at the pin whose fan-in the cone joins
foreach entry [dict get $splice output] {
  lassign $entry port driver_pin fanin_pin
  set slack [get_property [get_pins [eco_pin_name [eco_iterm $fanin_pin]]] slack_max]
  foreach load [eco_moved_loads $driver_pin $fanin_pin] {
    lassign [eco_centre [$load getInst]] x y
    puts $handle [format "output  %-22s %-40s %9.3f %9.3f %9.1f" $port [eco_pin_name $load] $x $y $slack]
  }
}
close $handle
puts "eco points: $::env(OUT) written"
