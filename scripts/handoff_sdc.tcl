# ==========================================================================
# handoff_sdc.tcl  Port references and worst slack of one corner
# ==========================================================================

# Run by scripts/handoff_sdc.py, one session for each mode and corner. The
# caller reads the lines that start with "handoff sdc:".

set session $::env(SESSION)

# --------------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lib $::env(MIN_LIBS) {
  read_liberty -min $lib
}

# --------------------------------------------------------------------------
# Design and parasitics
# --------------------------------------------------------------------------

# The helper leaves the macros out of the mean only where openroad knows
# them as blocks, so the flow's SDC is read in openroad, on the final
# database or on the netlist with its LEF, and the standalone one in sta.
if {$session eq "resolve"} {
  read_db $::env(DATABASE)
} else {
  if {$session eq "flow"} {
    foreach lef $::env(LEFS) {
      read_lef $lef
    }
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}
read_spef $::env(SPEF)
puts "handoff sdc: design read"

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The helper is installed on this machine, so the standalone session
# refuses to source anything under /opt/signoff, as a site without it
# would fail there too.
proc helper_loaded {} {
  expr {[info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]}
}
if {$session eq "standalone"} {
  if {[helper_loaded]} {
    error "handoff sdc: the sign-off helper is loaded ahead of the standalone SDC"
  }
  rename source source_unguarded
  proc source {args} {
    set file [lindex $args end]
    if {[string match /opt/signoff/* [file normalize $file]]} {
      error "handoff sdc: the SDC sources $file, which a site without sign-off does not have"
    }
    uplevel 1 [list source_unguarded {*}$args]
  }
  set ::corner $::env(CORNER)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
if {$session eq "standalone" && [helper_loaded]} {
  error "handoff sdc: the standalone SDC defines the sign-off helper"
}

# --------------------------------------------------------------------------
# References
# --------------------------------------------------------------------------

# Clock and reference pin that each named variable of the SDC holds
if {$session eq "resolve"} {
  foreach variable $::env(VARIABLES) {
    set words [set ::$variable]
    if {[lsort [dict keys $words]] ni {-clock {-clock -reference_pin}}} {
      error "handoff sdc: $variable holds $words, not -clock with an optional -reference_pin"
    }
    set pin -
    if {[dict exists $words -reference_pin]} {
      set pin [get_full_name [dict get $words -reference_pin]]
    }
    puts "handoff sdc: reference $variable [dict get $words -clock] $pin"
  }
  puts "handoff sdc: done"
  exit
}

# --------------------------------------------------------------------------
# Worst slack
# --------------------------------------------------------------------------

# The timer keeps the nets that it reduced before the SDC set the loads,
# so the parasitics are read again, as sign-off does.
read_spef $::env(SPEF)

proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return inf
  }
  return [format %.4f [expr {$seconds * 1e12}]]
}

# Worst slack of the paths that start or end at a port
proc port_slack {side args} {
  set worst 1.0
  foreach path_end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$path_end slack])}]
  }
  return [picoseconds $worst]
}

foreach {side check} {max setup min hold} {
  puts "handoff sdc: figure $check [picoseconds [sta::worst_slack_cmd $side]]"
  puts "handoff sdc: figure input_$check [port_slack $side -from [all_inputs -no_clocks]]"
  puts "handoff sdc: figure output_$check [port_slack $side -to [all_outputs]]"
}
puts "handoff sdc: done"
