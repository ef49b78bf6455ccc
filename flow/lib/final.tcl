# ==========================================================================
# final.tcl  Antenna check, final database, DEF and netlist
# ==========================================================================

source flow/lib/setup.tcl

set base [file rootname $::env(OUT)]

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# The kit has no antenna rules, so this finds nothing, and is kept so that
# a kit with rules stops here.
check_antennas -verbose
check_placement -verbose

# The router's report of the stage before is read for its violations.
set drc_report [file dirname $::env(OUT)]/reports/[file rootname [file tail $::env(DB_IN)]]_drc.rpt
set violations 0
set handle [open $drc_report]
foreach line [split [read $handle] \n] {
  if {[string match violation* $line]} {
    incr violations
  }
}
close $handle
if {$violations > 0} {
  error "final: detailed routing left $violations violations"
}

# --------------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------------

write_db $::env(OUT)
write_def $base.def
write_verilog $base.v.body
set handle [open $base.v w]
puts $handle "// $top routed netlist, written by flow/lib/final.tcl"
set body [open $base.v.body]
fcopy $body $handle
close $body
close $handle
file delete $base.v.body
puts "final: $::env(OUT), $base.def and $base.v"
