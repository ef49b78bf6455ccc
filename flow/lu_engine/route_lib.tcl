# ==========================================================================
# route_lib.tcl  lu_engine procedures of the stages that edit the route
# ==========================================================================

# --------------------------------------------------------------------------
# Clock nets
# --------------------------------------------------------------------------

# Gated leaves keep the signal type, so a clock net is also one that
# reaches a clock pin or touches a clock gate or clock buffer.
proc clock_like {net} {
  if {[$net getSigType] ne "SIGNAL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkbuf* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Incremental route
# --------------------------------------------------------------------------

proc routing_settings {} {
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layer adjustment} $::layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc open_route {} {
  remove_fillers
  routing_settings
  global_route -start_incremental
}

# The router can stop with DRT-1231 (a pin without access point) on a net
# that no edit touched: a fresh session's route of run arr-route-2's ECO
# database, with no edit at all, stopped so on u_recip.scaled_data_q[6]/SE
# (run arr-route-4). A second detailed_route in the same session does not
# read the design again and starts from the stopped route: in arr-route-2
# it kept that route's 1,451 markers for 62 iterations. So such a net is
# written to the stage's list of nets to route again (OUT.blocked), the
# stage stops, and make runs it again in a new session, which releases
# the listed nets with its own (stages.mk). The same session's route of
# the ECO database with that net's wire removed passed the first iteration
# (arr-route-4). That case is now released in the first session
# (access_line_nets below), and the new session is left for the others.
proc blocked_list {} {
  return $::env(OUT).blocked
}

proc route_try {} {
  if {[info exists ::env(ROUTE_TRY)]} {
    return $::env(ROUTE_TRY)
  }
  return 1
}

proc find_net_by_name {name label} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "$label: no net $name"
  }
  return $net
}

proc list_for_new_session {names label why} {
  set handle [open [blocked_list] a]
  foreach name $names {
    puts $handle $name
  }
  close $handle
  error "$label: [llength $names] nets $why are listed in [blocked_list];\
    the stage runs again in a new session (try [route_try])"
}

proc route_again {markers label} {
  set block [ord::get_db_block]
  if {![catch {tee -variable route_log [list detailed_route -output_drc $markers -verbose 1]} error]} {
    return
  }
  set blocked {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    set cut  [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
    }
    if {$inst eq "NULL"} {
      error "$label: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    puts "$label: pin $pin without access on [$net getName]"
    dict set blocked [$net getName] 1
    foreach name [neighbour_nets $inst] {
      dict set blocked $name 1
    }
  }
  if {[dict size $blocked] == 0} {
    error "$label: detailed route failed: $error"
  }
  list_for_new_session [dict keys $blocked] $label "with a pin without access"
}

# Signal nets around a pin without access: those on the pins of the cells
# within neighbour_reach of its cell, and those whose M1 or M2 wires cross
# its cell. In run spare-2 the hold stage stopped on three such pins in
# three sessions (u_feed_b.skew_data_q[5][73]/SI, then [78]/SI, then
# u_feed_b.preload_q[56]/SE, on which spare-1's clean stage had also
# stopped). None of their nets had a wire end across a route line
# (access_line_nets), so a wire kept over the cell by an unedited net is
# the likelier blocker, and the new session releases all of these.
set neighbour_reach 2.0
proc neighbour_nets {inst} {
  set block [ord::get_db_block]
  set reach [expr {round($::neighbour_reach * [$block getDbUnitsPerMicron])}]
  set box [$inst getBBox]
  set low_x  [expr {[$box xMin] - $reach}]
  set low_y  [expr {[$box yMin] - $reach}]
  set high_x [expr {[$box xMax] + $reach}]
  set high_y [expr {[$box yMax] + $reach}]
  set names {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $low_x || [$other_box xMin] > $high_x
        || [$other_box yMax] < $low_y || [$other_box yMin] > $high_y} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![clock_like $net]} {
        lappend names [$net getName]
      }
    }
  }

  set walk  [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [clock_like $net]} {
      continue
    }
    set wire_box [$net getWire]
    $walk begin $wire_box
    set crossing 0
    while {!$crossing && [$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set piece [$shape cget -shape]
        if {![$piece isVia] && [[$piece getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        if {[$piece xMax] >= [$box xMin] && [$piece xMin] <= [$box xMax]
            && [$piece yMax] >= [$box yMin] && [$piece yMin] <= [$box yMax]} {
          set crossing 1
          break
        }
      }
    }
    if {$crossing} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

# The nets that the router's markers name, for a second session.
proc marked_nets {markers} {
  set handle [open $markers]
  set marked {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          dict set marked [string range $source 4 end] 1
        }
      }
    }
  }
  close $handle
  return [dict keys $marked]
}

# Kept wires that end on a pin across a line of the router's first
# iteration from the pin's access point. That iteration cuts the top into
# squares of seven gcells and routes every net in each square again from
# its kept wire, and a wire end on a pin makes the pin a terminal of the
# square that holds the end. On the ECO database of run full-10 the wire of
# net14008 ended on u_recip.scaled_data_q[6]/SE in a patch centred on the
# line x = 83.790 um, while every access point of that pin lay 9 nm to the
# left, so the square on the right stopped with DRT-1231. Moving the gcell
# grid by half a gcell, or removing that wire, cleared it, and fill made no
# difference. Such nets are released with the edited ones. Vias are left
# out, because the router puts them on access points. Clock nets keep their
# wires for the reason given in hold.tcl.
proc access_line_nets {} {
  set block [ord::get_db_block]
  set grid  [$block getGCellGrid]
  set lines_x [$grid getGridX]
  set lines_y [$grid getGridY]
  set origin_x [lindex $lines_x 0]
  set origin_y [lindex $lines_y 0]
  set square_x [expr {7 * ([lindex $lines_x 1] - $origin_x)}]
  set square_y [expr {7 * ([lindex $lines_y 1] - $origin_y)}]
  # Two M1 pitches: a pin reaching no further across the line has no
  # access point of its own beyond it.
  set line_reach 72
  set nets [dict create]
  set walk  [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [clock_like $net]} {
      continue
    }

    # Ends of segments and patches on M1 and M2
    set ends {}
    $walk begin [$net getWire]
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M1 M2}} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$x1 - $x0 >= $y1 - $y0} {
          set half [expr {($y1 - $y0) / 2}]
          set y [expr {$y0 + $half}]
          lappend ends [expr {$x0 + $half}] $y $layer [expr {$x1 - $half}] $y $layer
        } else {
          set half [expr {($x1 - $x0) / 2}]
          set x [expr {$x0 + $half}]
          lappend ends $x [expr {$y0 + $half}] $layer $x [expr {$y1 - $half}] $layer
        }
      }
    }

    # Squares of the ends on each pin against its access point
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set access [$iterm getPrefAccessPoints]
      if {[[$inst getMaster] isBlock] || [llength $access] == 0} {
        continue
      }
      lassign [$inst getLocation] origin_inst_x origin_inst_y
      set squares {}
      foreach point $access {
        lassign [$point getPoint] access_x access_y
        lappend squares [expr {($origin_inst_x + $access_x - $origin_x) / $square_x}] \
          [expr {($origin_inst_y + $access_y - $origin_y) / $square_y}]
      }
      set transform [$inst getTransform]
      foreach {x y layer} $ends {
        set column [expr {($x - $origin_x) / $square_x}]
        set row    [expr {($y - $origin_y) / $square_y}]
        set across 0
        set inside 0
        foreach {access_column access_row} $squares {
          if {$column == $access_column && $row == $access_row} {
            set inside 1
          }
          set reach 0
          if {$column != $access_column} {
            set edge [expr {$origin_x + $square_x * ($column > $access_column ? $column : $column + 1)}]
            set reach [expr {max($reach, abs($x - $edge))}]
          }
          if {$row != $access_row} {
            set edge [expr {$origin_y + $square_y * ($row > $access_row ? $row : $row + 1)}]
            set reach [expr {max($reach, abs($y - $edge))}]
          }
          if {$reach <= $line_reach} {
            set across 1
          }
        }
        if {$inside || !$across} {
          continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach pin_box [$mpin getGeometry] {
            if {[[$pin_box getTechLayer] getName] ne $layer} {
              continue
            }
            set low  [odb::new_Point [$pin_box xMin] [$pin_box yMin]]
            set high [odb::new_Point [$pin_box xMax] [$pin_box yMax]]
            $transform apply $low
            $transform apply $high
            set xs [list [$low getX] [$high getX]]
            set ys [list [$low getY] [$high getY]]
            if {$x >= [tcl::mathfunc::min {*}$xs] && $x <= [tcl::mathfunc::max {*}$xs]
                && $y >= [tcl::mathfunc::min {*}$ys] && $y <= [tcl::mathfunc::max {*}$ys]} {
              dict set nets [$net getName] $net
            }
          }
        }
      }
    }
  }
  return $nets
}

# The nets of the dict (name to net) lose their wires, with those that an
# earlier session of the stage listed, and the global router updates them
# alone.
proc release_nets {nets label {congestion_report ""}} {
  if {[file exists [blocked_list]]} {
    set handle [open [blocked_list]]
    foreach name [lsort -unique [split [string trim [read $handle]] \n]] {
      dict set nets $name [find_net_by_name $name $label]
    }
    close $handle
  }
  if {[dict size $nets] > 0} {
    set lines [access_line_nets]
    puts "$label: [dict size $lines] kept wires end on a pin across a route line from its access point"
    set nets [dict merge $lines $nets]
  }
  puts "$label: [dict size $nets] nets routed again"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set options {}
  if {$congestion_report ne ""} {
    lappend options -congestion_report_file $congestion_report
  }
  global_route -end_incremental -allow_congestion {*}$options
  return [dict size $nets]
}

# Each flavour needs fill of its own implant beside its cells.
proc place_fill {} {
  set fill_cells {}
  foreach vt {L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${name}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
}

proc fill_and_write {} {
  place_fill
  global_connect
  check_placement
  write_db $::env(OUT)
}

# The router's markers are counted for the log. In a stage's first session
# the nets that they name are listed for a second session, which routes
# them again from new guides; the markers of a later session stay and are
# counted. They are not sign-off's: the 160 that the hold stage left in run
# full-6 were not seen by sign-off's routing check, which found 0
# violations. With no net to route, the route is left as it is.
proc route_and_count {nets markers label} {
  if {[release_nets $nets $label] == 0} {
    puts "$label: no net to route"
    return
  }
  route_again $markers $label
  set marked [marked_nets $markers]
  puts "$label: [llength $marked] nets in router markers"
  if {[llength $marked] > 0 && [route_try] == 1} {
    list_for_new_session $marked $label "in router markers"
  }
  set handle [open $markers]
  set count [regexp -all {violation type} [read $handle]]
  close $handle
  puts "$label: $count router markers"
}

proc close_route {nets markers label} {
  route_and_count $nets $markers $label
  fill_and_write
}

# --------------------------------------------------------------------------
# Own timing after the database
# --------------------------------------------------------------------------

proc write_extraction {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
}

# Extraction drops the router's patches, so it runs once the database is
# written. The SPEF lies beside the database, for the next stage, and is
# read back once for each loaded corner, as sign-off reads it.
proc extract_and_read {{spef ""}} {
  if {$spef eq ""} {
    set spef [file rootname $::env(OUT)].spef
  }
  define_process_corner -ext_model_index 0 X
  write_extraction $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# Setup in func, with scan enable held at 0; hold with it free, so that
# shift paths count too.
proc worst_slack {corner delay} {
  set ends [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}
proc worst_slacks {label when} {
  foreach corner $::corners {
    set setup [worst_slack $corner max]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set hold [worst_slack $corner min]
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    puts "$label: $when $corner setup $setup hold $hold"
  }
}

# The clock input of a register or latch: any cell pin of clock type that
# is not on a clock gate or a block. Empty for every other instance. In run
# full-7 the two misses of clock slew were DFFHQN synchronizer stages,
# which a test for scan flops alone did not see.
proc register_clock_pin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock slew at every register clock pin, or at those of the masters that
# match the pattern, the worst of the loaded corners: the limit is 60 ps at
# TT, about 75 ps at SS.
proc clock_slew_report {label {masters *}} {
  set worst 0
  set worst_pin none
  set over 0
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $masters [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [register_clock_pin $inst]
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr pins
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew > 75} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$pins == 0} {
    error "$label: no register clock pin found"
  }
  puts "$label: clock slew worst [format %.1f $worst] ps at $worst_pin, $over of $pins pins over 75 ps"
}
