# ==========================================================================
# hold.tcl  lu_engine last hold pass on the routed top
# ==========================================================================
#
# The ECO routes every signal wire again, which moves hold by up to 40 ps
# (eco-trial-6), so the hold misses that sign-off sees are only known after
# it. This stage times the ECO's routed database on the SPEF that the ECO
# extracted after its route, with SS, TT and FF loaded and in both modes,
# puts a delay cell at each input that still misses, and routes only the
# nets that the cells cut: every other wire stays as the ECO left it.

source flow/lib/corners.tcl
source flow/lu_engine/repair_lib.tcl
source flow/lu_engine/route_lib.tcl

set block   [ord::get_db_block]
set reports build/$block_name/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Timing on the ECO's extraction
# --------------------------------------------------------------------------

# Extraction on this database would drop the router's patches, so the SPEF
# comes from the ECO stage, written after its database.
set spef [file rootname $::env(DB_IN)].spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $sdc_func
worst_slacks "hold stage" before

# --------------------------------------------------------------------------
# Incremental route
# --------------------------------------------------------------------------

open_route
set unchanged [instance_masters]
set touched {}

# --------------------------------------------------------------------------
# Useful skew at the last setup misses
# --------------------------------------------------------------------------

# A register whose data input still misses setup is clocked one or two
# BUFx4 later (each at least 20 ps at SS with one clock pin to drive), when
# its data input has the hold slack and its output the setup slack to pay
# for the move. The delay cells below then see the later capture.
set skew_cell BUFx4_ASAP7_75t_L
set skewed    0
set late_pins {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
    -group_path_count 500 -endpoint_path_count 1] {
  lappend late_pins [get_property $path_end endpoint]
}
foreach pin [sort_pins $late_pins] {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    puts "hold stage: setup miss at port $name"
    continue
  }
  set cell [get_cells -of_objects $pin]
  if {![string match SDFH* [get_property $cell ref_name]]} {
    puts "hold stage: setup miss at $name, no register"
    continue
  }
  set setup  [get_property $pin slack_max]
  set stages [expr {int(ceil((5.0 - $setup) / 20.0))}]
  unset_case_analysis [get_ports {scan_en test_mode}]
  set hold [get_property $pin slack_min]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set onward [get_property [get_pins [get_full_name $cell]/QN] slack_max]
  if {$stages > 2 || $hold < 20 * $stages + 6 || $onward < 25 * $stages + 10} {
    puts "hold stage: setup miss at $name kept, setup [format %.1f $setup],\
      hold [format %.1f $hold], onward [format %.1f $onward] ps"
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  lappend touched [[[$inst findITerm CLK] getNet] getName]
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $skew_cell -load_pins [list [get_pins [get_full_name $cell]/CLK]] \
      -buffer_name clkbuf_skew_route_${skewed}_$stage -net_name clknet_skew_route_${skewed}_$stage
    set net [[$inst findITerm CLK] getNet]
    $net setSigType CLOCK
    lappend touched [$net getName]
  }
  puts "hold stage: $name clocked $stages buffers later, setup [format %.1f $setup] ps"
  incr skewed
}
puts "hold stage: $skewed registers clocked later"

# --------------------------------------------------------------------------
# Delay cells
# --------------------------------------------------------------------------

# The cell at each failing input is the slowest that its setup slack can
# pay for, with 10 ps left: HB1xp67 costs about 40 ps at SS, BUFx2 about
# 15 ps. Inputs with less setup slack keep their miss and are listed. Paths
# from tile outputs keep 17 ps more margin, as in the earlier hold repairs,
# because the tile's views give a later clock to output than its netlist
# does. Every cell is LVT. Scan enable is free, so shift paths are timed
# together with functional ones.
set hold_margin_route 6
set delay_cells {HB1xp67_ASAP7_75t_L 50 BUFx2_ASAP7_75t_L 25}
set tile_outputs [get_pins -of_objects [get_cells u_tile_*] -filter "direction == output"]

set added   0
set kept    {}
unset_case_analysis [get_ports {scan_en test_mode}]
for {set pass 0} {$pass < 6} {incr pass} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin_route \
      -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_property $path_end endpoint]
  }
  foreach path_end [find_timing_paths -path_delay min -through $tile_outputs \
      -slack_max [expr {$hold_margin_route + 17}] -group_path_count 5000 -endpoint_path_count 1] {
    lappend pins [get_property $path_end endpoint]
  }
  set pass_added 0
  foreach pin [sort_pins $pins] {
    if {[get_property $pin is_port]} {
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
      dict set kept [get_full_name $pin] [list [get_property $pin slack_min] $setup]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lappend touched [[$iterm getNet] getName]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -buffer_name route_hold_$added -net_name route_hold_net_$added
    lappend touched [[$iterm getNet] getName]
    incr added
    incr pass_added
  }
  puts "hold stage: pass $pass, [llength [lsort -unique $pins]] inputs, $pass_added cells"
  if {$pass_added == 0} {
    break
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
puts "hold stage: $added delay cells"
dict for {name figures} $kept {
  puts "hold stage: $name keeps hold [format %.1f [lindex $figures 0]] ps,\
    setup [format %.1f [lindex $figures 1]] ps"
}

# Only the new cells move.
legalise_new_cells $unchanged

# --------------------------------------------------------------------------
# Route the cut nets alone
# --------------------------------------------------------------------------

# The router stopped with DRT-1231 on pins of cells beside the new ones
# whose nets had kept their wires (trial-hold-1 and trial-hold-3, a scan
# enable and a data input), and each retry routes the whole top again. So
# the signal nets of every cell within 0.3 um of a new cell in its row are
# routed again too. Clock nets (clock_like) keep their wires; a clock pin
# without access would still send its net to a second session below. Routed again as
# signals, the gated leaves would take the signal layers: the clean run
# full-5 ended with 123.5 ps of clock slew on 17 register pins of one gated
# leaf after this stage, against 56.0 ps in top-final-1.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set reach 300
set neighbour_nets 0
foreach inst [$block getInsts] {
  if {![string match route_hold_* [$inst getName]] && ![string match clkbuf_skew_route_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set low  [expr {[$box xMin] - $reach}]
  set high [expr {[$box xMax] + $reach}]
  foreach other [dict get $rows [$box yMin]] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] < $low || [$other_box xMin] > $high} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![clock_like $net]} {
        lappend touched [$net getName]
        incr neighbour_nets
      }
    }
  }
}
puts "hold stage: $neighbour_nets pins of neighbouring cells"

set cut_nets [dict create]
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set cut_nets $name $net
  }
}
# A pin without access (DRT-1231) and the router's markers send their nets
# to a second session of this stage (route_lib.tcl).
set_routing_layers -signal $signal_layers -clock $clock_layers
close_route $cut_nets $reports/5_5_hold_drc.rpt "hold stage"

# --------------------------------------------------------------------------
# Own timing on a new extraction
# --------------------------------------------------------------------------

extract_and_read
worst_slacks "hold stage" after

# Clock slew at the scan flops
clock_slew_report "hold stage" SDFH*
