# ==========================================================================
# clock_report.tcl  Tile pin balance and register arrival at SS
# ==========================================================================

source flow/lib/setup.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Arrivals
# --------------------------------------------------------------------------

# Every tile clock pin, and every top register of clk
set tile_arrivals {}
set register_arrivals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lu_tile"} {
    lappend tile_arrivals [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  } elseif {[string match SDFH* $master]} {
    set pin [get_pins [$inst getName]/CLK]
    if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
      lappend register_arrivals [get_property $pin arrival_max_rise]
    }
  }
}

# Tile insertion from its view, as the tree builder read it
set tile_cell [get_lib_cells */lu_tile]
set view [dict get [lindex $macros 0] lib]
set handle [open $view]
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} [read $handle] -> insertion
close $handle

set tile_low      [tcl::mathfunc::min {*}$tile_arrivals]
set tile_high     [tcl::mathfunc::max {*}$tile_arrivals]
set tile_mean     [expr {[tcl::mathop::+ {*}$tile_arrivals] / [llength $tile_arrivals]}]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set reports [file dirname $::env(OUT)]
report_clock_latency -clock clk > $reports/4_clock_latency.rpt
report_clock_latency -clock ring_clk >> $reports/4_clock_latency.rpt

set handle [open $::env(OUT) w]
puts $handle "# written by flow/lu_engine/clock_report.tcl, SS, placement parasitics"
foreach {key value} [list \
  tile_pins            [llength $tile_arrivals] \
  tile_pin_min_ps      [format %.1f $tile_low] \
  tile_pin_max_ps      [format %.1f $tile_high] \
  tile_pin_skew_ps     [format %.1f [expr {$tile_high - $tile_low}]] \
  tile_insertion_ps    [format %.1f $insertion] \
  tile_register_ps     [format %.1f [expr {$tile_mean + $insertion}]] \
  registers            [llength $register_arrivals] \
  register_min_ps      [format %.1f [tcl::mathfunc::min {*}$register_arrivals]] \
  register_max_ps      [format %.1f [tcl::mathfunc::max {*}$register_arrivals]] \
  register_mean_ps     [format %.1f $register_mean]] {
  puts $handle [format "%-20s %s" $key $value]
  puts [format "%-20s %s" $key $value]
}
close $handle
