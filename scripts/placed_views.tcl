# ==========================================================================
# placed_views.tcl  Netlist and estimated parasitics of a placed block
# ==========================================================================

# Run by openroad with BLOCK, DB_IN and OUT (a folder) set. The files take
# the names that a sign-off run gives its layout and parasitics, so that
# the flat timing run reads a placed block like a routed one.

source flow/lib/setup.tcl

set out $::env(OUT)
file mkdir $out/layout $out/parasitics

# Physical cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# Placement estimate, the same at every corner
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef

# The layout is flat, so a slash inside a name is no divider. Sign-off's
# extraction declares another divider for the same reason.
set handle [open $out/parasitics/SS.spef]
set text [read $handle]
close $handle
regsub {\*DIVIDER /} $text {*DIVIDER |} text
foreach corner {SS FF} {
  set handle [open $out/parasitics/$corner.spef w]
  puts -nonewline $handle $text
  close $handle
}
puts "placed views: $out/layout/final.v, $out/parasitics/SS.spef and FF.spef"
