# ==========================================================================
# view_ports.tcl  Port figures that write_timing_model leaves out
# ==========================================================================

# write_timing_model ignores set_timing_derate and writes the latest clock
# to output only. The level above derates the delays of a view but not its
# checks, so the checks are rewritten here with the derates of the SDC and
# the delays are left without them. A second view, read with -min, holds
# the earliest clock to output for hold.

# Worst setup or hold of an input, as the level above sees it at its pin
proc input_check {port clock edge side} {
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
      continue
    }
    set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
    if {$side eq "max"} {
      set figure [expr {$delay + [$path_end margin] - [$path_end target_clk_delay]}]
    } else {
      set figure [expr {[$path_end target_clk_delay] + [$path_end margin] - $delay}]
    }
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
    }
  }
  return $worst
}

# Latest or earliest arrival at an output from the clock edge at its port
proc output_arrival {port clock edge side} {
  set found ""
  foreach path_end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1] {
    set arrival [$path_end data_arrival_time]
    if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} {
      set found $arrival
    }
  }
  return $found
}

# --------------------------------------------------------------------------
# Arcs of the written model
# --------------------------------------------------------------------------

# {kind pin clock} of each check and clock to output arc, in file order
proc model_arcs {lines} {
  set arcs {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clock ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {timing_type\s*:\s*(setup_rising|hold_rising|rising_edge)} $line -> kind]} {
      lappend arcs [list $kind $pin $clock]
    }
  }
  return $arcs
}

# --------------------------------------------------------------------------
# Rewrite
# --------------------------------------------------------------------------

# Writes the max view to path and the min view to min_path from the body
# that write_timing_model wrote. Run it with the SDC loaded, and note that
# it leaves the session without derates.
proc write_port_views {body path min_path header} {
  set handle [open $body]
  set lines [split [read $handle] \n]
  close $handle
  set arcs [model_arcs $lines]

  # Checks with the derates
  set checks {}
  foreach arc $arcs {
    lassign $arc kind pin clock
    set side [dict get {setup_rising max hold_rising min rising_edge {}} $kind]
    if {$side eq ""} {
      continue
    }
    foreach edge {rise fall} {
      set figure [input_check [get_ports $pin] $clock $edge $side]
      if {$figure ne ""} {
        dict set checks $kind $pin $clock $edge [sta::time_sta_ui $figure]
      }
    }
  }

  # Clock to output spread
  unset_timing_derate
  set spread {}
  foreach arc $arcs {
    lassign $arc kind pin clock
    if {$kind ne "rising_edge"} {
      continue
    }
    foreach edge {rise fall} {
      set late  [output_arrival [get_ports $pin] $clock $edge max]
      set early [output_arrival [get_ports $pin] $clock $edge min]
      if {$late ne "" && $early ne ""} {
        dict set spread $pin $clock $edge [sta::time_sta_ui [expr {$late - $early}]]
      }
    }
  }

  set max_view [open $path w]
  set min_view [open $min_path w]
  puts $max_view $header
  puts $min_view $header
  set edge ""
  foreach line $lines {
    if {[regexp {^library \((\w+)\)(.*)$} $line -> name rest]} {
      puts $max_view $line
      puts $min_view "library (${name}_min)$rest"
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clock ""
      set kind  ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock]} {
    } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> kind]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail] && $edge ne ""} {
      if {[dict exists $checks $kind $pin $clock $edge]} {
        set line $head[format %.5f [dict get $checks $kind $pin $clock $edge]]$tail
        puts $min_view $line
      } elseif {$kind eq "rising_edge" && [dict exists $spread $pin $clock $edge]} {
        set shift [dict get $spread $pin $clock $edge]
        set early [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
        puts $min_view $head[join $early ,]$tail
      } else {
        puts $min_view $line
      }
      puts $max_view $line
      set edge ""
      continue
    } elseif {[regexp {_transition\(} $line]} {
      set edge ""
    }
    puts $max_view $line
    puts $min_view $line
  }
  close $max_view
  close $min_view
}

# --------------------------------------------------------------------------
# Constraints without drivers
# --------------------------------------------------------------------------

# The level above drives the ports with its own cells, so a view and the
# figures it is held to are timed without the SDC's driving cells: the
# model would count them into every arc a second time.
proc read_sdc_undriven {sdc scratch} {
  set handle [open $sdc]
  set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $handle] {}]
  close $handle
  set handle [open $scratch w]
  puts -nonewline $handle $constraints
  close $handle
  read_sdc $scratch
  file delete $scratch
}
