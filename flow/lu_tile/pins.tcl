# ==========================================================================
# pins.tcl  lu_tile pin plan, matched on opposite edges
# ==========================================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die_top     [expr {[$die yMax] / double($dbu)}]
set die_right   [expr {[$die xMax] / double($dbu)}]

source flow/lib/pin_tools.tcl

# --------------------------------------------------------------------------
# A lanes, west in and east out on M4
# --------------------------------------------------------------------------

# One pin a row, bit order running south, so that the edge slice holds one
# register a row beside its pin. PE row 0 takes the north half.
for {set pe_row 0} {$pe_row < 2} {incr pe_row} {
  set lane {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend lane data\[[expr {16 * $pe_row + $bit}]\]
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend lane tag\[[expr {3 * $pe_row + $bit}]\]
  }
  set center_row [expr {round((3 - 2 * $pe_row) * $core_height / 4 / 0.27)}]
  set top_row    [expr {$center_row + [llength $lane] / 2}]
  foreach signal $lane {
    set y [nearest_track [expr {$core_bottom + ($top_row + 0.5) * 0.27}] 0.012 0.048]
    place_edge_pin a_in_$signal  M4 0 $y
    place_edge_pin a_out_$signal M4 $die_right $y
    incr top_row -1
  }
}

# --------------------------------------------------------------------------
# B and drain lanes, north in and south out on M5
# --------------------------------------------------------------------------

# The control group sits in the middle of the north edge, and each PE
# column's lane is centred in the room beside it. The lane pitch is a 1.35 um
# scan flop over the number of interleaved slice rows, the fewest rows that
# let 53 pins fit.
set controls {scan_in[0] col_ctrl[0] col_ctrl[1] rst clk col_ctrl[2] col_ctrl[3] \
  scan_en test_mode scan_in[1]}
set control_pitch 0.384
set control_span  [expr {[llength $controls] * $control_pitch}]
set lane_room     [expr {($core_width - $control_span) / 2 - 1.0}]
foreach slice_rows {3 4 5 6} {
  set bit_pitch [expr {1.35 / $slice_rows}]
  if {53 * $bit_pitch <= $lane_room} {
    break
  }
}
if {53 * $bit_pitch > $lane_room} {
  error "pins: 53 lane pins do not fit in $lane_room um"
}
puts [format "pins: lane pitch %.3f um for %d interleaved slice rows" $bit_pitch $slice_rows]

for {set pe_column 0} {$pe_column < 2} {incr pe_column} {
  set lane {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend lane b_in_data\[[expr {16 * $pe_column + $bit}]\]
  }
  for {set bit 0} {$bit < 3} {incr bit} {
    lappend lane b_in_tag\[[expr {3 * $pe_column + $bit}]\]
  }
  lappend lane {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend lane d_in_data\[[expr {32 * $pe_column + $bit}]\]
  }
  if {$pe_column == 0} {
    set center [expr {$core_left + $lane_room / 2}]
  } else {
    set center [expr {$core_left + $core_width - $lane_room / 2}]
  }
  set x [expr {$center - ([llength $lane] - 1) * $bit_pitch / 2}]
  foreach pin $lane {
    if {$pin ne ""} {
      set track [clear_m5_track $x]
      place_edge_pin $pin M5 $track $die_top
      place_edge_pin [string map {_in_ _out_} $pin] M5 $track 0
    }
    set x [expr {$x + $bit_pitch}]
  }
}

# --------------------------------------------------------------------------
# Clock, broadcast, reset and scan, north centre
# --------------------------------------------------------------------------

set x [expr {$core_left + ($core_width - $control_span + $control_pitch) / 2}]
foreach pin $controls {
  set track [clear_m5_track $x]
  place_edge_pin $pin M5 $track $die_top
  if {[string match scan_in* $pin]} {
    place_edge_pin [string map {_in _out} $pin] M5 $track 0
  }
  set x [expr {$x + $control_pitch}]
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_pin_places

write_db $::env(OUT)
