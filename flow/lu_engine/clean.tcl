# ==========================================================================
# clean.tcl  lu_engine last setup, hold and slew edits on the route
# ==========================================================================
#
# The hold stage's route can leave slow edges and the last setup and hold
# figures a few picoseconds short. On that stage's own extraction, the last
# setup paths get SLVT cells of the same footprint, register inputs behind
# input ports get delay cells, slow load pins get a buffer, and registers
# far from their leaf buffer move to the nearest leaf of their subtree.
# Only the nets that these edits change are routed again.

source flow/lib/corners.tcl
source flow/lu_engine/repair_lib.tcl

set block   [ord::get_db_block]
set reports build/$block_name/reports
set dbu     [$block getDbUnitsPerMicron]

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
# Router retry
# --------------------------------------------------------------------------

# The router can stop with DRT-1231 on a pin beside the rerouted nets. That
# pin's net loses its wire too and the route runs again.
proc route_again {markers} {
  for {set try 0} {1} {incr try} {
    if {![catch {tee -variable route_log [list detailed_route -output_drc $markers -verbose 1]} error]} {
      return
    }
    set blocked {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
      set cut  [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\\ {}} [string range $pin 0 [expr {$cut - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "clean: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
      dict set blocked [$net getName] $net
    }
    if {$try >= 3 || [dict size $blocked] == 0} {
      error "clean: detailed route failed: $error"
    }
    dict for {name net} $blocked {
      puts "clean: pin without access on $name, its wire is removed"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# --------------------------------------------------------------------------
# Far clock sinks
# --------------------------------------------------------------------------

# A register more than 40 um from its leaf buffer moves to the nearest leaf
# of the same subtree. In run full-6, u_stream.skid_data_q[168] sat 140 um
# from the rest of its leaf and saw 81 ps of clock slew at TT (limit 60).
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> subtree]} {
    dict lappend leaves $subtree $inst
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc move_far_sinks {} {
  set far_limit [expr {40 * $::dbu}]
  set moved_nets [dict create]
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^clkbuf_leaf_\d+_(.+)$} [$driver getName] -> subtree]} {
      continue
    }
    set here [centre $inst]
    if {[distance $here [centre $driver]] <= $far_limit} {
      continue
    }
    set nearest $driver
    foreach leaf [dict get $::leaves $subtree] {
      if {[distance $here [centre $leaf]] < [distance $here [centre $nearest]]} {
        set nearest $leaf
      }
    }
    if {$nearest eq $driver} {
      continue
    }
    set target [[$nearest findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $target
    dict set moved_nets [$net getName] $net
    dict set moved_nets [$target getName] $target
    puts "clean: [$inst getName] moved from [$driver getName] to [$nearest getName],\
      [format %.1f [expr {[distance $here [centre $driver]] / double($::dbu)}]] um to\
      [format %.1f [expr {[distance $here [centre $nearest]] / double($::dbu)}]] um"
  }
  return $moved_nets
}

# --------------------------------------------------------------------------
# Setup and slew on the hold stage's extraction
# --------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set spef [file rootname $::env(DB_IN)].spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc_func

# Paths within 3 ps of a setup miss take SLVT cells of the same footprint,
# so no wire moves. In run full-6, st_ready to u_stream.st_data_q[17]/D
# missed by 2.5 ps at SS after the hold stage. A cell whose output also
# carries a hold path with less than 15 ps to spare keeps its flavour: the
# first buffer behind st_ready feeds write_pointer_q[0] as well, with 9 ps
# of hold at FF.
# Any timing query inside the loop over path points drops the paths, so
# the output pins are collected first and judged after.
set outputs {}
foreach path_end [find_timing_paths -path_delay max -slack_max 3 -group_path_count 50 -endpoint_path_count 1] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      lappend outputs [get_full_name $pin]
    }
  }
}
set cells {}
unset_case_analysis [get_ports {scan_en test_mode}]
foreach name [lsort -unique $outputs] {
  set pin [get_pins $name]
  if {[get_property $pin slack_min] >= 15} {
    lappend cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set swapped 0
foreach name [lsort -unique $cells] {
  set cell   [get_cells $name]
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(SDF|ICG|HB|DECAP|FILL|TAP)} $master]} {
    continue
  }
  set faster [string map {_75t_L _75t_SL} $master]
  if {[get_lib_cells -quiet */$faster] eq ""} {
    continue
  }
  replace_cell $cell $faster
  incr swapped
}
puts "clean: $swapped cells on the last setup paths made SLVT"

# Flat timing counts the port budgets from the mean clock arrival of every
# register, the tiles' included, which is about 11 ps later at FF than the
# top's own mean. In run full-6 the hold paths from st_ready into
# u_stream.write_pointer_q[0], queue_count_q[0] and st_valid_q held 9 to
# 13 ps at the top and missed by up to 2.2 ps flat. Register inputs fed from
# an input port with less than 15 ps of hold get a delay cell where setup
# pays for it.
set unchanged [instance_masters]
set inputs [get_ports -quiet {ld_valid ld_data* st_ready ring_in_valid ring_in_data* ring_node_id*}]
set port_pins {}
unset_case_analysis [get_ports {scan_en test_mode}]
foreach path_end [find_timing_paths -path_delay min -from $inputs -slack_max 15 -group_path_count 2000 \
    -endpoint_path_count 1] {
  lappend port_pins [get_full_name [get_property $path_end endpoint]]
}
set port_cells 0
set port_nets [dict create]
foreach name [lsort -unique $port_pins] {
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < 60} {
    puts "clean: $name keeps hold [format %.1f [get_property $pin slack_min]] ps"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [list $pin] \
    -buffer_name clean_hold_$port_cells -net_name clean_hold_net_$port_cells
  dict set port_nets [$old_net getName] $old_net
  set new_net [$iterm getNet]
  dict set port_nets [$new_net getName] $new_net
  incr port_cells
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "clean: $port_cells delay cells at register inputs behind input ports"

# Load pins over 300 ps of slew (limit 320 ps) are driven from a new buffer
# beside them. In run full-6, the hold stage's route left 29 loads of one
# 102-pin net of the pivot search over the limit at FF.
set slow [dict create]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  if {[get_property $pin slew_max] <= 300} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [clock_like [sta::sta_to_db_net $net]]} {
    continue
  }
  dict lappend slow [get_full_name $net] $pin
}
set slew_nets [dict create]
set split 0
dict for {name pins} $slow {
  set x 0
  set y 0
  foreach pin $pins {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  set net [sta::sta_to_db_net [get_nets $name]]
  dict set slew_nets [$net getName] $net
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pins \
    -buffer_name slew_split_$split -net_name slew_split_net_$split
  set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  dict set slew_nets [$new_net getName] $new_net
  puts "clean: [llength $pins] slow loads of $name driven from [$buffer getName]"
  incr split
}
legalise_new_cells $unchanged

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

set nets [dict merge [move_far_sinks] $slew_nets $port_nets]
puts "clean: [dict size $nets] nets routed again"
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
route_again $reports/5_6_clean_drc.rpt

# The router's own markers are counted for the log only. The 160 that the
# hold stage's route left in run full-6 were not seen by sign-off's routing
# check, which reran the checker and found 0 violations.
set handle [open $reports/5_6_clean_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "clean: $markers router markers"

# --------------------------------------------------------------------------
# Fill and database
# --------------------------------------------------------------------------

set fill_cells {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

write_db $::env(OUT)
