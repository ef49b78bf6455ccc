# ==========================================================================
# abstract.tcl  lu_tile abstract and SS timing model
# ==========================================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set lef   $::env(OUT)
set lib   [file rootname $lef].lib

# The placed abstract carries an SS model for the top's early runs. A
# routed tile gets its views by corner from flow/lib/timing_view.tcl.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  set ::timing_view 1
  read_sdc $sdc_func
  estimate_parasitics -placement
  write_timing_model -library_name lu_tile_ss $lib
}

# --------------------------------------------------------------------------
# Obstructions
# --------------------------------------------------------------------------

# The stock abstract blocks every used layer over the whole die, pins and
# bands included. Its obstructions are replaced: M1 to M3 whole, M4 and M5
# clear of the pin edges, and M6 only between the reserved bands, so the top
# reaches the pins and routes in the bands.
set width  [format %.3f [expr {[$die xMax] / double($dbu)}]]
set height [format %.3f [expr {[$die yMax] / double($dbu)}]]
set edge   0.2
set inner_width  [format %.3f [expr {$width - $edge}]]
set inner_height [format %.3f [expr {$height - $edge}]]

set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [format %.3f [expr {[$box yMin] / double($dbu)}]] [format %.3f [expr {[$box yMax] / double($dbu)}]]]
  }
}
set bands [lsort -real -index 0 $bands]

set obstructions "  OBS\n"
foreach layer {M1 M2 M3} {
  append obstructions "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
}
append obstructions "    LAYER M4 ;\n      RECT $edge 0 $inner_width $height ;\n"
append obstructions "    LAYER M5 ;\n      RECT 0 $edge $width $inner_height ;\n"
append obstructions "    LAYER M6 ;\n"
set low 0
foreach band $bands {
  append obstructions "      RECT 0 $low $width [lindex $band 0] ;\n"
  set low [lindex $band 1]
}
append obstructions "      RECT 0 $low $width $height ;\n  END\n"

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $lef.stock
set handle [open $lef.stock]
set text   [read $handle]
close $handle
file delete $lef.stock

set first [string first "  OBS\n" $text]
set last  [string first "END $top\n" $text]
if {$first < 0 || $last < $first} {
  error "abstract: no obstruction section in the stock abstract"
}
set handle [open $lef w]
puts -nonewline $handle "# lu_tile abstract, written by flow/lu_tile/abstract.tcl\n"
puts -nonewline $handle [string range $text 0 [expr {$first - 1}]]
puts -nonewline $handle $obstructions
puts -nonewline $handle [string range $text $last end]
close $handle
puts "abstract: $lef"
