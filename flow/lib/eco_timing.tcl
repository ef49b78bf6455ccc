# ==========================================================================
# eco_timing.tcl  Timing ECO on the routed database
# ==========================================================================

source flow/lib/corners.tcl

set block   [ord::get_db_block]
set reports [file dirname $::env(OUT)]/reports
set stage   [file rootname [file tail $::env(OUT)]]
file mkdir $reports

# --------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------

# The timer reads the extracted SPEF back, once for each corner. Straight
# after extract_parasitics it times with pin capacitance alone in this
# OpenROAD build, and a SPEF read once leaves FF hold 6 ps off.
set spef [file rootname $::env(DB_IN)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef

foreach corner $corners {
  read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $sdc_func

proc report_corners {} {
  foreach corner {SS FF} {
    report_checks -scenes $corner -path_delay min_max -format end
  }
}
report_corners

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# Hold is mended at each failing register input alone. repair_timing puts
# its buffers on the shared reset tree, which takes setup slack from the
# registers whose reset branch is longest. Its setup repair crashes on
# this routed database (signal 11 in UnbufferMove), so it is not used.
set delay_cell BUFx2_ASAP7_75t_L
set delay_cost 20
set added      0
for {set pass 0} {$pass < 4} {incr pass} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }

  # Path ends go stale with the first edit, so their pins are taken first.
  set pins {}
  foreach path_end $ends {
    lappend pins [get_property $path_end endpoint]
  }
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    if {$setup < $setup_margin + $delay_cost} {
      puts "eco: [get_full_name $pin] keeps hold [format %.1f [get_property $pin slack_min]] ps, setup [format %.1f $setup] ps"
      continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
}
puts "eco: $added delay cells at register inputs"
detailed_placement

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
puts "eco: $changed cells new or moved"

# The router cannot complete a few changed nets inside the old wiring: it
# left over 300,000 markers and stopped with "pin not visited" on nets
# that were never touched. Every signal wire is therefore removed, and the
# tile is routed again from fresh guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/${stage}_congestion.rpt
report_corners

# --------------------------------------------------------------------------
# Fill and detailed route
# --------------------------------------------------------------------------

set masters {}
foreach cell $fill_cells {
  lappend masters $cell [string map {_75t_L _75t_SL} $cell]
}
filler_placement $masters
global_connect
check_placement -verbose

detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1

write_db $::env(OUT)
