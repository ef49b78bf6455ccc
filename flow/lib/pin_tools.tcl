# ==========================================================================
# pin_tools.tcl  Track and pin helpers for the pin plans
# ==========================================================================

proc nearest_track {value offset pitch} {
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

# An M5 pin keeps clear of the M5 straps, since its wire runs straight into
# the core on the same track.
proc clear_m5_track {x} {
  global core_left m5_strap_width m5_strap_spacing m5_strap_pitch m5_strap_offset
  set track   [nearest_track $x 0.012 0.048]
  set pair    [expr {2 * $m5_strap_width + $m5_strap_spacing}]
  set reach   [expr {$m5_strap_spacing + 0.012}]
  set strap   [expr {$core_left + $m5_strap_offset - $m5_strap_width / 2}]
  set nearest [expr {$strap + round(($track - $strap) / $m5_strap_pitch) * $m5_strap_pitch}]
  set low     [expr {$nearest - $reach}]
  set high    [expr {$nearest + $pair + $reach}]
  if {$track <= $low || $track >= $high} {
    return $track
  }
  if {$track - $low < $high - $track} {
    return [format %.3f [expr {0.012 + floor(($low - 0.012) / 0.048) * 0.048}]]
  }
  return [format %.3f [expr {0.012 + ceil(($high - 0.012) / 0.048) * 0.048}]]
}

proc place_edge_pin {name layer x y} {
  if {$layer eq "M4"} {
    set size {0.192 0.024}
  } else {
    set size {0.024 0.192}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
    -force_to_die_boundary
}

# Every port has a place, and no two share one.
proc check_pin_places {} {
  set places {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "pins: [$bterm getName] has no place"
    }
    set pin   [lindex [$bterm getBPins] 0]
    set box   [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    set place "$layer [$box xCenter] [$box yCenter]"
    if {[dict exists $places $place]} {
      error "pins: [$bterm getName] and [dict get $places $place] share one place"
    }
    dict set places $place [$bterm getName]
  }
  puts "pins: [dict size $places] pins placed"
}
