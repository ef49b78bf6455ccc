# ==========================================================================
# apply.tcl  Cone spliced onto spares, touched nets routed again
# ==========================================================================

source flow/lib/corners.tcl
source flow/lu_engine/route_lib.tcl
source eco/eco_lib.tcl

set block   [ord::get_db_block]
set change  $::env(CHANGE)
set out     [file rootname $::env(OUT)]
set reports [file dirname $::env(OUT)]/reports
file mkdir $reports
set started [clock seconds]

set splice [read_splice $::env(SPLICE)]
source $::env(PLAN)

# A metal-only change needs the base's route, which it keeps. A trial of
# the splice and hold steps on a placed stage sets ECO_TRIAL and routes
# nothing.
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)}]
set routed $trial
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "eco: $::env(DB_IN) holds no routed net, so it is no base for a metal-only change"
}

set timing [eco_read_constraints]
set_case_analysis 0 [get_ports {scan_en test_mode}]
worst_slacks "eco $change" "base ($timing)"

# --------------------------------------------------------------------------
# Incremental route
# --------------------------------------------------------------------------

# Fill stays: no cell is placed, moved or removed.
if {!$trial} {
  routing_settings
  global_route -start_incremental
}
set touched {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# --------------------------------------------------------------------------
# Nets of the cone
# --------------------------------------------------------------------------

# Inputs take the base net of their pin, or the nearest copy of it behind
# plain buffers, since rst and ring_rst_n reach hundreds of pins through
# buffer trees.
proc buffered_copies {net} {
  set copies [list $net]
  set front  [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUFx* [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return $copies
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [eco_um [$box xMin]] [eco_um [$box yMin]]]
  }
  return {}
}

proc nearest_copy {net inst} {
  lassign [eco_centre $inst] x y
  set best $net
  set best_distance {}
  foreach copy [buffered_copies $net] {
    set place [driver_place $copy]
    if {$place eq ""} {
      continue
    }
    set span [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best_distance eq "" || $span < $best_distance} {
      set best $copy
      set best_distance $span
    }
  }
  return $best
}

set inputs {}
foreach entry [dict get $splice input] {
  lassign $entry port pin
  set net [[eco_iterm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: splice pin $pin has no net"
  }
  dict set inputs $port $net
}

# Outputs get a new net, and the chosen loads leave the base net for it.
set outputs {}
foreach entry [dict get $splice output] {
  lassign $entry port driver_pin fanin_pin
  set old [[eco_iterm $driver_pin] getNet]
  set new [eco_net ${change}_$port]
  foreach load [eco_moved_loads $driver_pin $fanin_pin] {
    puts "eco $change: [eco_pin_name $load] moves from [$old getName] to [$new getName]"
    $load disconnect
    $load connect $new
  }
  touch $old
  touch $new
  dict set outputs $port $new
}

set flop_nets {}
foreach entry [dict get $splice flop] {
  lassign $entry cone_flop clock name
  dict set flop_nets $cone_flop $name
}

# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------

# Each spare input leaves its tie for the cone's net. A spare flop keeps its
# clock and, for a scan flop, its place in the chain (SE and SI).
set used {}
foreach entry $eco_cells {
  lassign $entry spare_name cone_name master pins
  set inst  [eco_inst $spare_name]
  set group [lindex [split $spare_name _] 1]
  if {![string match ${master}* [[$inst getMaster] getName]]} {
    error "eco: $spare_name is no $master"
  }

  # The QN net of a spare flop already feeds its scan successor, so it is
  # kept and renamed.
  if {[dict exists $flop_nets $cone_name]} {
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [eco_net [dict get $flop_nets $cone_name]]
    } else {
      [$qn getNet] rename [dict get $flop_nets $cone_name]
    }
    set flop_qn([lindex [dict get $pins QN] 0]) [$qn getNet]
  }
  lappend used $spare_name
}

foreach entry $eco_cells {
  lassign $entry spare_name cone_name master pins
  set inst  [eco_inst $spare_name]
  set group [lindex [split $spare_name _] 1]
  dict for {pin cone_net} $pins {
    set iterm [$inst findITerm $pin]
    set old   [$iterm getNet]
    if {$cone_net in {clk ring_clk}} {
      if {$old eq "NULL"} {
        error "eco: clock pin $spare_name/$pin has no net"
      }
      continue
    }
    if {$cone_net eq "1'b1" || $cone_net eq "1'h1"} {
      set net [eco_net spare_${group}_tie_hi]
      if {[llength [$net getITerms]] == 0} {
        error "eco: $spare_name/$pin needs a tie high, and group $group has none"
      }
    } elseif {$cone_net eq "1'b0" || $cone_net eq "1'h0"} {
      set net [eco_net spare_${group}_tie_lo]
    } elseif {[dict exists $inputs $cone_net]} {
      set net [nearest_copy [dict get $inputs $cone_net] $inst]
    } elseif {[dict exists $outputs $cone_net]} {
      set net [dict get $outputs $cone_net]
    } elseif {[info exists flop_qn($cone_net)]} {
      set net $flop_qn($cone_net)
    } else {
      set net [eco_net ${change}_[string map {\\ {} $ _ . _ [ _ ] {} { } {}} $cone_net]]
    }
    if {$old ne "NULL" && [$old getId] == [$net getId]} {
      continue
    }
    if {$old ne "NULL"} {
      touch $old
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }
}
puts "eco $change: [llength $used] spares used, [dict size $touched] nets touched"

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------

# The touched nets have no extraction yet, so hold is judged on placement
# estimates for every net, with scan enable free. A spare hold cell of the
# chosen groups goes in front of each pin that misses, nearest first.
set hold_margin_eco 10
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]

set endpoints {}
foreach entry $eco_cells {
  set inst [eco_inst [lindex $entry 0]]
  if {[eco_sequential $inst]} {
    lappend endpoints [$inst findITerm D]
  }
}
foreach entry [dict get $splice output] {
  lappend endpoints [eco_iterm [lindex $entry 2]]
}

set hold_cells {}
foreach endpoint $endpoints {
  for {set pass 0} {$pass < 3} {incr pass} {
    set pin   [get_pins [eco_pin_name $endpoint]]
    set slack [get_property $pin slack_min]
    if {$slack eq "INF" || $slack >= $hold_margin_eco} {
      break
    }
    set pool {}
    foreach name $eco_hold_spares {
      if {$name ni $used} {
        lassign [eco_centre [eco_inst $name]] x y
        lassign [eco_centre [$endpoint getInst]] px py
        lappend pool [list [expr {abs($x - $px) + abs($y - $py)}] $name]
      }
    }
    if {[llength $pool] == 0} {
      error "eco: [eco_pin_name $endpoint] misses hold by [format %.1f [expr {-$slack}]] ps\
        and the groups have no hold spare left"
    }
    set spare [eco_inst [lindex [lsort -real -index 0 $pool] 0 1]]
    lappend used [$spare getName]
    lappend hold_cells [$spare getName]
    set old [$endpoint getNet]
    set new [eco_net ${change}_hold_[llength $hold_cells]]
    set input [$spare findITerm A]
    touch [$input getNet]
    $input disconnect
    $input connect $old
    $endpoint disconnect
    $endpoint connect $new
    [$spare findITerm Y] connect $new
    touch $old
    touch $new
    estimate_parasitics -placement
    puts "eco $change: [$spare getName] before [eco_pin_name $endpoint], hold [format %.1f $slack] ps"
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "eco $change: [llength $hold_cells] hold spares"

# --------------------------------------------------------------------------
# Route and database
# --------------------------------------------------------------------------

set handle [open $reports/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

if {$trial} {
  write_db $out.odb
  puts "eco $change: trial on a placed stage, [llength $used] spares, [dict size $touched] nets touched,\
    [expr {[clock seconds] - $started}] s"
  exit 0
}
set markers $reports/route_drc.rpt
route_and_count $touched $markers "eco $change"
global_connect
check_placement
write_db $out.odb
write_def $out.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out.v

# --------------------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------------------

extract_and_read $out.spef
worst_slacks "eco $change" "final"

# The change's own endpoints on the extraction, both modes
unset_case_analysis [get_ports {scan_en test_mode}]
set missed 0
foreach endpoint $endpoints {
  set pin [get_pins [eco_pin_name $endpoint]]
  set hold  [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  puts "eco $change: [eco_pin_name $endpoint] setup $setup hold $hold"
  if {($hold ne "INF" && $hold < 0) || ($setup ne "INF" && $setup < 0)} {
    incr missed
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
clock_slew_report "eco $change"
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap name $used {string map {[ \\[ ] \\]} $name}]]] \
  -group_path_count 5 -digits 1 > $reports/eco_setup.rpt
unset_case_analysis [get_ports {scan_en test_mode}]
report_checks -path_delay min -through [get_pins -of_objects [get_cells [lmap name $used {string map {[ \\[ ] \\]} $name}]]] \
  -group_path_count 5 -digits 1 > $reports/eco_hold.rpt
puts "eco $change: [llength $used] spares, [dict size $touched] nets routed again,\
  [expr {[clock seconds] - $started}] s"
if {$missed > 0} {
  error "eco $change: $missed endpoints of the change miss setup or hold after the route"
}
