# ==========================================================================
# sram_hold.tcl  Hold at the SRAM inputs on the extracted detailed route
# ==========================================================================

# The SRAM input hold misses appear only on an extraction of the detailed
# route: on spare-2's routed database the write data inputs of u_bank_3
# were 16.4 ps short at FF on the extraction, and 14.2 ps to spare with
# global-route parasitics. This report extracts the routed database
# before the ECO (5_3_route) and counts, per bank and input class, the
# pins whose hold slack at the corner lies below 0 and below the ECO's
# 12 ps margin, with the SRAM clock pin's arrival and the worst path.

source flow/lib/corners.tcl
set ::clock_tree_built 1
read_sdc $sdc_func

set spef [file rootname $::env(OUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

set handle [open $::env(OUT) w]
puts $handle "# written by flow/lu_engine/sram_hold.tcl from [file tail $::env(DB_IN)], corner $::env(CORNER), extracted, ps"
puts $handle [format "%-10s %8s %-8s %6s %8s %6s %6s" bank clock class pins worst below_0 below_12]
set totals [dict create]
set worst_pin ""
set worst_all 1e9
foreach bank {0 1 2 3 4 5 6 7} {
  set macro u_bank_$bank.u_sram.u_macro
  set clock [get_property [get_pins $macro/clk] arrival_max_rise]
  foreach class {wd_in addr_in we_in ce_in} {
    set pins 0
    set worst 1e9
    set below_0 0
    set below_12 0
    foreach pin [get_pins $macro/${class}*] {
      set slack [get_property $pin slack_min]
      if {$slack eq "INF"} {
        continue
      }
      incr pins
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} { incr below_0 }
      if {$slack < 12} { incr below_12 }
      if {$slack < $worst_all} {
        set worst_all $slack
        set worst_pin [get_full_name $pin]
      }
    }
    if {$pins == 0} {
      error "sram hold: no timed pin of class $class on $macro"
    }
    dict incr totals $class,0 $below_0
    dict incr totals $class,12 $below_12
    puts $handle [format "%-10s %8.1f %-8s %6d %8.1f %6d %6d" u_bank_$bank $clock $class $pins $worst $below_0 $below_12]
  }
}
foreach class {wd_in addr_in we_in ce_in} {
  puts $handle [format "total      %8s %-8s %6s %8s %6d %6d" "" $class "" "" \
    [dict get $totals $class,0] [dict get $totals $class,12]]
}
puts $handle "worst pin  $worst_pin [format %.1f $worst_all]"
close $handle
file delete $spef
report_checks -path_delay min -to [get_pins $worst_pin] -format full_clock_expanded -digits 1 \
  > [file rootname $::env(OUT)]_path.txt
puts "sram hold: worst [format %.1f $worst_all] ps at $worst_pin"
