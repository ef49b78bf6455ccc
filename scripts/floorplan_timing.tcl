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
