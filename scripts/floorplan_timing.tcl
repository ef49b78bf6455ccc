# ==========================================================================
# floorplan_timing.tcl  Constraint read and timing setup check
# ==========================================================================

# Run by scripts/check_floorplan.py with BLOCK, DB_IN and SDC set. The
# markers let the caller split the log into the SDC read and the setup check.

source flow/lib/setup.tcl

puts "floorplan timing: sdc $::env(SDC)"
read_sdc $::env(SDC)
puts "floorplan timing: sdc read"

check_setup -verbose
puts "floorplan timing: setup checked"
