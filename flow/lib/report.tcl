# ==========================================================================
# report.tcl  Placement figures and SS timing
# ==========================================================================

source flow/lib/setup.tcl
read_sdc $sdc_func

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports [file dirname $::env(OUT)]
set stage   [file rootname [file tail $::env(DB_IN)]]
file mkdir $reports

estimate_parasitics -placement

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

set logic_cells 0
set slvt_cells  0
set scan_flops  0
set plain_flops 0
set clock_gates 0
set logic_area  0.0
set tap_area    0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  } elseif {[string match ICG* $name]} {
    incr clock_gates
  }
}

set die       [$block getDieArea]
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

# --------------------------------------------------------------------------
# Timing at SS, ideal clocks
# --------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# The worst endpoints of every path group by their start and end registers,
# for the RTL owner.
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1] {
  lappend ends [list [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
set handle [open $reports/${stage}_paths.rpt w]
puts $handle [format "%-9s  %-48s  %s" slack_ps startpoint endpoint]
foreach entry [lrange [lsort -real -index 0 $ends] 0 199] {
  puts $handle [format "%9.1f  %-48s  %s" {*}$entry]
}
close $handle

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

set summary [list \
  stage           $stage \
  die_um          [format "%.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
  core_um         [format "%.3f x %.3f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]] \
  logic_cells     $logic_cells \
  logic_area_um2  [format %.1f $logic_area] \
  macro_area_um2  [format %.1f $macro_area] \
  utilization_pct [format %.1f [expr {100 * ($logic_area + $tap_area + $macro_area) / $core_area}]] \
  scan_flops      $scan_flops \
  plain_flops     $plain_flops \
  clock_gates     $clock_gates \
  slvt_cells      $slvt_cells \
  slvt_pct        [format %.1f [expr {100.0 * $slvt_cells / $logic_cells}]] \
  setup_wns_ps    [format %.1f [worst_slack -max]] \
  setup_tns_ps    [format %.1f [total_negative_slack -max]] \
  hold_wns_ps     [format %.1f [worst_slack -min]]]

set handle [open $::env(OUT) w]
foreach {key value} $summary {
  puts $handle [format "%-16s %s" $key $value]
  puts [format "%-16s %s" $key $value]
}
close $handle
