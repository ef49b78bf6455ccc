# ==========================================================================
# model_check.tcl  Port timing of a routed level, its model or a copy
# ==========================================================================

# Run by scripts/model_check.py in sta, one session a corner. The caller
# reads the lines that start with "model check:".

set corner   $::env(CORNER)
set session  $::env(SESSION)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# --------------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------------

# The routed level and its model read the releases of flow/lib/corners.tcl,
# which wrote the views. The flat run reads those of scripts/flat_timing.tcl.
if {$session eq "flat"} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib \
                             SIMPLE 211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
} else {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
read_liberty $lib_dir/fakeram7_256x256.lib
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# A min view carries the earliest clock to output of a block or model.
foreach lib $::env(MIN_LIBS) {
  read_liberty -min $lib
}
puts "model check: libraries read"

# --------------------------------------------------------------------------
# Netlist and parasitics
# --------------------------------------------------------------------------

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

if {$session ne "model"} {
  read_spef $::env(SPEF)
}
if {$session eq "flat"} {
  set tiles [lsort [lmap cell [get_cells -quiet u_tile_*_*] {get_full_name $cell}]]
  if {[llength $tiles] != 16} {
    error "model check: [llength $tiles] tile instances, 16 expected"
  }
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}
puts "model check: netlist read"

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# No port has a driving cell, as in the sessions that wrote the views.
source flow/lib/view_ports.tcl
set ::clock_tree_built 1
set ::timing_view      1
foreach sdc $::env(SDC) {
  read_sdc_undriven $sdc $::env(SCRATCH)_[file tail $sdc]
}
puts "model check: constraints read"

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

# Setup and hold at an input and the arrival at an output are timed by
# input_check and output_arrival of flow/lib/view_ports.tcl, as the view
# writer times them. Clock to output counts from the clock edge at the
# clock port, which every clock of both levels has at 0.

# Early or late arrival of the rising clock edge at a pin
proc clock_arrival {pin side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      set arrival [$path arrival]
      if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} {
        set found $arrival
      }
    }
  }
  $paths finish
  return $found
}

proc picoseconds {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.3f [sta::time_sta_ui $value]]
}

# Earliest and latest clock arrival over register clock pins, less an origin
proc insertion {registers early_origin late_origin} {
  set early ""
  set late  ""
  foreach register $registers {
    set arrival [clock_arrival $register min]
    if {$arrival ne "" && ($early eq "" || $arrival < $early)} {
      set early $arrival
    }
    set arrival [clock_arrival $register max]
    if {$arrival ne "" && ($late eq "" || $arrival > $late)} {
      set late $arrival
    }
  }
  if {$early eq "" || $late eq ""} {
    return {none none}
  }
  return [list [picoseconds [expr {$early - $early_origin}]] [picoseconds [expr {$late - $late_origin}]]]
}

# --------------------------------------------------------------------------
# Port figures
# --------------------------------------------------------------------------

set handle [open $::env(ARCS)]
set arcs [split [string trim [read $handle]] \n]
close $handle

if {$session ne "flat"} {
  foreach arc $arcs {
    lassign $arc kind port clock edge
    switch $kind {
      setup           { set value [input_check [get_ports $port] $clock $edge max] }
      hold            { set value [input_check [get_ports $port] $clock $edge min] }
      clock_to_output { set value [output_arrival [get_ports $port] $clock $edge max] }
      output_hold     { set value [output_arrival [get_ports $port] $clock $edge min] }
      default         { continue }
    }
    puts "model check: figure $kind $port $clock $edge [picoseconds $value]"
  }
}

# --------------------------------------------------------------------------
# Clock insertion
# --------------------------------------------------------------------------

# The insertion is taken without derates, because write_timing_model writes
# the clock tree path of the model without them. The tile clock pins are
# left out, as the model leaves them out, and the SRAM clock pins count. A flat copy counts from
# its clock root buffer, and the routed tile gives the wire to that buffer.
if {$session ne "model"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  sta::worst_slack_cmd max

  foreach arc $arcs {
    lassign $arc kind port clock edge
    if {$kind ne "insertion_max"} {
      continue
    }
    set clock_registers {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $::env(MACROS)} {
        lappend clock_registers [get_full_name $pin]
      }
    }
    if {$session eq "routed"} {
      lassign [insertion [get_pins $clock_registers] 0.0 0.0] early late
      puts "model check: figure insertion_min $port $clock rise $early"
      puts "model check: figure insertion_max $port $clock rise $late"
      if {[info exists ::env(ROOT)] && $::env(ROOT) ne ""} {
        set root [get_pins $::env(ROOT)]
        puts "model check: root [picoseconds [clock_arrival $root min]] [picoseconds [clock_arrival $root max]]"
      }
      continue
    }
    foreach tile $tiles {
      set root [get_pins $tile/$::env(ROOT)]
      set copy [get_pins [lsearch -all -inline -glob $clock_registers $tile/*]]
      lassign [insertion $copy [clock_arrival $root min] [clock_arrival $root max]] early late
      puts "model check: copy $tile insertion_min $port $clock rise $early"
      puts "model check: copy $tile insertion_max $port $clock rise $late"
    }
  }
}

puts "model check: done"
