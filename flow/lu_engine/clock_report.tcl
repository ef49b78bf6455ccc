# ==========================================================================
# clock_report.tcl  Clock arrivals by region, tile pins, SRAMs, slew
# ==========================================================================

source flow/lib/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Regions
# --------------------------------------------------------------------------

set array_west  1e9
set array_south 1e9
set array_north 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lu_tile"} {
    set box [$inst getBBox]
    set array_west  [expr {min($array_west,  [$box xMin] / double($dbu))}]
    set array_south [expr {min($array_south, [$box yMin] / double($dbu))}]
    set array_north [expr {max($array_north, [$box yMax] / double($dbu))}]
  }
}

proc region_of {inst} {
  set box [$inst getBBox]
  set dbu [$::block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y > $::array_north} { return north }
  if {$y < $::array_south} { return south }
  if {$x < $::array_west}  { return west }
  return channels
}

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

# Clock pins of every sink, grouped: tile pins, SRAM pins, the top's
# registers of clk by region, and those of ring_clk.
array set groups {}
set slew_worst 0
set slew_pin   ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    lu_tile          { set group tile_pins;  set name [$inst getName]/clk }
    fakeram7_256x256 { set group sram_pins;  set name [$inst getName]/clk }
    SDFH*            { set group registers;  set name [$inst getName]/CLK }
    default          { continue }
  }
  set pin [get_pins $name]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  if {$group eq "registers"} {
    if {$clock eq "clk"} {
      set group [region_of $inst]
    } else {
      set group $clock
    }
  }
  lappend groups($group) [get_property $pin arrival_max_rise]

  if {[string match SDFH* $master]} {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_worst} {
      set slew_worst $slew
      set slew_pin   $name
    }
  }
}

# Tile insertion from its view
source flow/lu_engine/clock_lib.tcl
set insertion [view_insertion [dict get [lindex $macros 0] lib_[lindex $corners 0]]]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set handle [open $::env(OUT) w]
puts $handle "# written by flow/lu_engine/clock_report.tcl from [file tail $::env(DB_IN)],\
  corner [lindex $corners 0], placement parasitics, ps"
puts $handle [format "%-10s %6s %8s %8s %8s %8s" group pins mean min max spread]
foreach group {tile_pins sram_pins north west south channels ring_clk} {
  if {![info exists groups($group)]} {
    error "clock report: no clock pins in group $group"
  }
  set values $groups($group)
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set line [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] [mean $values] \
    $low $high [expr {$high - $low}]]
  puts $handle $line
  puts "clock report: $line"
}
set all {}
foreach group {north west south channels} {
  lappend all {*}$groups($group)
}
set target [expr {[mean $groups(tile_pins)] + $insertion}]
foreach {key value} [list \
  tile_insertion_ps   [format %.1f $insertion] \
  register_target_ps  [format %.1f $target] \
  register_mean_ps    [format %.1f [mean $all]] \
  register_spread_ps  [format %.1f [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]] \
  sram_lead_ps        [format %.1f [expr {[mean $all] - [mean $groups(sram_pins)]}]] \
  register_slew_ps    [format %.1f $slew_worst] \
  register_slew_pin   $slew_pin] {
  puts $handle [format "%-20s %s" $key $value]
  puts [format "clock report: %-20s %s" $key $value]
}
close $handle
