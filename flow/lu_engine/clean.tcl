# ==========================================================================
# clean.tcl  lu_engine last setup, hold and slew edits on the route
# ==========================================================================
#
# The routes of the hold stage and of the sink stage can leave slow edges
# and the last setup and hold figures a few picoseconds short. On the sink
# stage's own extraction, the last setup paths get SLVT cells of the same
# footprint, every register input short of its hold margin gets a delay
# cell where setup pays for it, and slow load pins get a buffer. Only the
# nets that these edits change are routed again.

source flow/lib/corners.tcl
source flow/lu_engine/repair_lib.tcl
source flow/lu_engine/route_lib.tcl

set block   [ord::get_db_block]
set reports build/$block_name/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Setup on the sink stage's extraction
# --------------------------------------------------------------------------

open_route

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
worst_slacks clean before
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

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------

# Every register input short of its margin, in both modes (scan enable
# free) and at every loaded corner, gets the slowest delay cell that its
# setup slack pays for with 10 ps left: HB1xp67 costs about 40 ps at SS,
# BUFx2 about 15 ps. The margin is 7 ps, 1 ps above the hold stage's.
# Paths from tile outputs keep 17 ps more, as in the hold stage, because
# the tile's views give a later clock to output than its netlist does.
# Flat timing counts the port budgets from the mean clock arrival of every
# register, the tiles' included, which is about 11 ps later at FF than the
# top's own mean: in run full-6 the hold paths from st_ready into
# u_stream.write_pointer_q[0], queue_count_q[0] and st_valid_q held 9 to
# 13 ps at the top and missed by up to 2.2 ps flat. So paths from input
# ports keep 15 ps. Inputs with less setup slack keep their miss and are
# listed.
set unchanged    [instance_masters]
set hold_margin  7
set delay_cells  {HB1xp67_ASAP7_75t_L 50 BUFx2_ASAP7_75t_L 25}
set tile_outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]
set inputs       [get_ports -quiet {ld_valid ld_data* st_ready ring_in_valid ring_in_data* ring_node_id*}]
set hold_nets    [dict create]
set hold_cells   0
set kept         [dict create]
unset_case_analysis [get_ports {scan_en test_mode}]
for {set pass 0} {$pass < 4} {incr pass} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
      -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
  foreach path_end [find_timing_paths -path_delay min -through $tile_outputs \
      -slack_max [expr {$hold_margin + 17}] -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
  foreach path_end [find_timing_paths -path_delay min -from $inputs -slack_max 15 \
      -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_full_name [get_property $path_end endpoint]]
  }
  set pass_cells 0
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [dict exists $kept $name]} {
      continue
    }
    set setup [get_property $pin slack_max]
    set cell  ""
    foreach {candidate cost} $delay_cells {
      if {$setup >= $cost} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      dict set kept $name [list [get_property $pin slack_min] $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -buffer_name clean_hold_$hold_cells -net_name clean_hold_net_$hold_cells
    dict set hold_nets [$old_net getName] $old_net
    set new_net [$iterm getNet]
    dict set hold_nets [$new_net getName] $new_net
    incr hold_cells
    incr pass_cells
  }
  puts "clean: hold pass $pass, [llength [lsort -unique $pins]] inputs, $pass_cells cells"
  if {$pass_cells == 0} {
    break
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "clean: $hold_cells delay cells"
dict for {name figures} $kept {
  puts "clean: $name keeps hold [format %.1f [lindex $figures 0]] ps,\
    setup [format %.1f [lindex $figures 1]] ps"
}

# --------------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------------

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
# Route, database and own timing
# --------------------------------------------------------------------------

close_route [dict merge $slew_nets $hold_nets] $reports/5_7_clean_drc.rpt clean
extract_and_read
set ::clock_tree_built 1
read_sdc $sdc_func
worst_slacks clean after
clock_slew_report clean
