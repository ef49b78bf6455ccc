# ==========================================================================
# pins.tcl  lu_engine pin plan, streams south and ring west
# ==========================================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width  [expr {[$core dx] / double($dbu)}]

source flow/lib/pin_tools.tcl

# Array columns by query, west to east
set column_left  {}
set column_right {}
set array_bottom {}
set array_top    {}
foreach inst [$block getInsts] {
  if {[regexp {^u_tile_\d_(\d)$} [$inst getName] -> tile_column]} {
    set box [$inst getBBox]
    dict set column_left  $tile_column [expr {[$box xMin] / double($dbu)}]
    dict set column_right $tile_column [expr {[$box xMax] / double($dbu)}]
    lappend array_bottom [expr {[$box yMin] / double($dbu)}]
    lappend array_top    [expr {[$box yMax] / double($dbu)}]
  }
}

# --------------------------------------------------------------------------
# Stream lanes, south edge on M5
# --------------------------------------------------------------------------

# Load and store lane n (bits 32n to 32n+31) carry PE column n, so both sit
# under that column's half of its tile, where the spine lane and the drain
# capture for it are placed. Load and store bits alternate.
set lane_pitch 0.384
for {set lane 0} {$lane < 8} {incr lane} {
  set tile_column [expr {$lane / 2}]
  set left  [dict get $column_left $tile_column]
  set right [dict get $column_right $tile_column]
  set center [expr {$left + (2 * ($lane % 2) + 1) * ($right - $left) / 4}]
  set x [expr {$center - 63 * $lane_pitch / 2}]
  for {set bit 0} {$bit < 32} {incr bit} {
    set index [expr {32 * $lane + $bit}]
    place_edge_pin ld_data\[$index\] M5 [clear_m5_track $x] 0
    set x [expr {$x + $lane_pitch}]
    place_edge_pin st_data\[$index\] M5 [clear_m5_track $x] 0
    set x [expr {$x + $lane_pitch}]
  }
}

# --------------------------------------------------------------------------
# Clock, reset, handshakes and scan, south edge west of the array
# --------------------------------------------------------------------------

# The array stands against the east edge, so the control group ends 4 um
# west of it, under the west strip that holds the sequencer.
set controls {clk rst_n ld_valid ld_ready st_valid st_ready busy scan_en test_mode}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend controls scan_in\[$chain\] scan_out\[$chain\]
}
set x [expr {[dict get $column_left 0] - 4.0 - ([llength $controls] - 1) * 2 * $lane_pitch}]
if {$x < $core_left} {
  error "pins: the south control group runs past the core"
}
foreach pin $controls {
  place_edge_pin $pin M5 [clear_m5_track $x] 0
  set x [expr {$x + 2 * $lane_pitch}]
}

# --------------------------------------------------------------------------
# Ring, west edge on M4
# --------------------------------------------------------------------------

# The ring node and its crossing sit in the west strip beside the lower tile
# rows, so the ring pins are centred on the lower half of the array.
set ring {ring_clk ring_rst_n ring_in_valid}
for {set bit 0} {$bit < 40} {incr bit} {
  lappend ring ring_in_data\[$bit\]
}
lappend ring ring_out_valid
for {set bit 0} {$bit < 40} {incr bit} {
  lappend ring ring_out_data\[$bit\]
}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend ring ring_node_id\[$bit\]
}
lappend ring {scan_in[10]} {scan_out[10]}

set ring_pitch  0.288
set lower_half  [expr {([tcl::mathfunc::min {*}$array_bottom] * 3 + [tcl::mathfunc::max {*}$array_top]) / 4}]
set y [expr {$lower_half + ([llength $ring] - 1) * $ring_pitch / 2}]
foreach pin $ring {
  place_edge_pin $pin M4 0 [nearest_track $y 0.012 0.048]
  set y [expr {$y - $ring_pitch}]
}

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_pin_places

write_db $::env(OUT)
