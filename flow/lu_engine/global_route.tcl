# ==========================================================================
# global_route.tcl  lu_engine global route and congestion map
# ==========================================================================

source flow/lib/corners.tcl
source flow/lu_engine/repair_lib.tcl
set ::clock_tree_built 1
read_sdc $sdc_func

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports build/$block_name/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# The tiles' abstracts obstruct M1 to M5 and M6 outside the reserved
# bands, so over a tile the top routes only in those bands and on M7.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Overflow left after the last iteration, summed in 20 um squares
set overflow [dict create]
if {[file exists $reports/5_1_congestion.rpt]} {
  set handle [open $reports/5_1_congestion.rpt]
  set text [read $handle]
  close $handle
  foreach {-> amount x y} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)} $text] {
    dict incr overflow [expr {int($x / 20) * 20}],[expr {int($y / 20) * 20}] $amount
  }
}
set handle [open $reports/5_1_overflow_map.txt w]
puts $handle "# written by flow/lu_engine/global_route.tcl, overflow in 20 um squares, north up"
set die [$block getDieArea]
for {set y [expr {int([$die yMax] / $dbu / 20) * 20}]} {$y >= 0} {incr y -20} {
  set line [format %5d $y]
  for {set x 0} {$x <= [$die xMax] / $dbu} {incr x 20} {
    append line [format %6d [expr {[dict exists $overflow $x,$y] ? [dict get $overflow $x,$y] : 0}]]
  }
  puts $handle $line
}
close $handle

set total [tcl::mathop::+ 0 {*}[dict values $overflow]]
if {$total > 0} {
  error "global route: $total gcells of overflow left, see $reports/5_1_overflow_map.txt"
}

# --------------------------------------------------------------------------
# Repair on the global routes
# --------------------------------------------------------------------------

# Routes over the tiles keep to the M6 bands and M7, so some nets run far
# longer than placement estimated: the routed top of run full-3 had 443
# slew misses that no earlier repair saw, and lost 47 ps of setup between
# the repaired tree and global route. Slew, setup and hold are therefore
# repaired here on the global routes, as on the tile, and only the nets
# that change are routed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set unchanged [instance_masters]
global_route -start_incremental

unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]

allow_slvt 1
repair_timing -setup -setup_margin $route_setup_margin -max_passes $setup_passes -repair_tns 100
allow_slvt 0

set added [insert_hold_cells $hold_margin route_hold]
puts "global route: $added delay cells at register and tile inputs"

legalise_new_cells $unchanged
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_1_congestion_repair.rpt
global_connect
if {[file exists $reports/5_1_congestion_repair.rpt]} {
  set handle [open $reports/5_1_congestion_repair.rpt]
  set text [read $handle]
  close $handle
  set left [llength [regexp -all -inline {overflow:\d+} $text]]
  if {$left > 0} {
    error "global route: $left gcells of overflow after the repair, see $reports/5_1_congestion_repair.rpt"
  }
}

# --------------------------------------------------------------------------
# Timing on the global routes
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_1_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_1_hold.rpt

# --------------------------------------------------------------------------
# Pictures
# --------------------------------------------------------------------------

# The SRAM row with its pin channels and the cells under it, supplies and
# the M4 to M7 escapes shown, signal wiring hidden.
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set sram_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
save_image -width 3000 -area [list 0 [expr {$sram_bottom - 40}] $die_width $die_height] \
  $reports/5_1_sram_row.png

write_db $::env(OUT)
