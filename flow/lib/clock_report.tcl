# ==========================================================================
# clock_report.tcl  Clock insertion and spread by corner
# ==========================================================================

# Latency of every register's clock pin at each corner, midway between
# early and late, taken from the same measure as the port budgets. The
# slice registers of the plan are given apart, since the hops between
# tiles see their spread.
proc write_clock_report {file {plan ""}} {
  set slices {}
  if {$plan ne "" && [file exists $plan]} {
    set handle [open $plan]
    foreach line [split [read $handle] \n] {
      if {[regexp {^([^#,][^,]*),} $line -> name] && $name ne "instance"} {
        dict set slices $name 1
      }
    }
    close $handle
  }

  set all   [dict create]
  set slice [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [sta::get_full_name [$pin instance]]
      dict for {corner seconds} $corners {
        set time [sta::time_sta_ui $seconds]
        dict lappend all "$clock $corner" $time
        if {[dict exists $slices $name]} {
          dict lappend slice "$clock $corner" $time
        }
      }
    }
  }

  set handle [open $file w]
  puts $handle [format "%-6s  %-6s  %-8s  %9s  %8s  %8s  %8s  %9s" \
    clock corner group registers min_ps mean_ps max_ps spread_ps]
  foreach {group times} [list all $all slices $slice] {
    dict for {key values} $times {
      lassign $key clock corner
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%-6s  %-6s  %-8s  %9d  %8.1f  %8.1f  %8.1f  %9.1f" \
        $clock $corner $group [llength $values] $low $mean $high [expr {$high - $low}]]
      puts $handle $line
      puts "clock: $line"
    }
  }
  close $handle
  report_clock_skew -digits 1
}
