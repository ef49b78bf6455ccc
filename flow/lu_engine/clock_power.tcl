# ==========================================================================
# clock_power.tcl  Power of the clock cells and spares after the tree
# ==========================================================================

# A trial's clock network is judged here before it is routed: the power at
# TT of every cell whose name begins clk (trunk, H-tree, feeds, chains,
# subtrees, the tree builder's dummy loads) and of the spare cells, with
# placement parasitics and the default activity. Sign-off's power check
# reads the routed database with the workload's activity, so only
# differences between trials are taken from this report.

source flow/lib/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Data inputs toggle at 0.1 of the clock, the clocks at their own rate.
set_power_activity -input -activity 0.1

set table $::env(OUT).instances
report_power -corner TT -instances [get_cells {clk* spare_*}] -digits 6 > $table

set groups [dict create]
set counts [dict create]
set handle [open $table]
while {[gets $handle line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] != 5 || ![string is double -strict [lindex $words 3]]} {
    continue
  }
  set name [lindex $words 4]
  switch -regexp -- $name {
    {^spare_}       { set group spares }
    {^clkload\d}    { set group dummy_loads }
    {^clkbuf_sram}  { set group sram_branch }
    {^clk}          { set group clock_cells }
    default         { error "clock power: unexpected instance $name" }
  }
  dict incr counts $group
  if {![dict exists $groups $group]} {
    dict set groups $group 0.0
  }
  dict set groups $group [expr {[dict get $groups $group] + [lindex $words 3]}]
}
close $handle
file delete $table
if {[dict size $groups] == 0} {
  error "clock power: no instance read from report_power"
}

set handle [open $::env(OUT) w]
puts $handle "# written by flow/lu_engine/clock_power.tcl from [file tail $::env(DB_IN)], TT, placement parasitics, mW"
puts $handle [format "%-14s %6s %9s" group cells power]
set total 0.0
foreach group {clock_cells dummy_loads sram_branch spares} {
  set cells [expr {[dict exists $counts $group] ? [dict get $counts $group] : 0}]
  set power [expr {[dict exists $groups $group] ? [dict get $groups $group] * 1e3 : 0.0}]
  set total [expr {$total + $power}]
  puts $handle [format "%-14s %6d %9.3f" $group $cells $power]
}
puts $handle [format "%-14s %6s %9.3f" total "" $total]
close $handle
puts "clock power: [format %.3f $total] mW"
