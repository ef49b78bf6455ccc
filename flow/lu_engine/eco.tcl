# ==========================================================================
# eco.tcl  lu_engine hold, slew and setup ECO on the routed top
# ==========================================================================

source flow/lib/corners.tcl
source flow/lu_engine/repair_lib.tcl
source flow/lu_engine/route_lib.tcl

set block   [ord::get_db_block]
set reports build/$block_name/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------

extract_and_read [file rootname $::env(OUT)]_in.spef
set ::clock_tree_built 1
read_sdc $sdc_func
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

# Fill comes out first, so that the cells kept in place are listed after
# it. A handle to a removed filler crashes the session.
remove_fillers
set unchanged [instance_masters]

# Useful skew at the A feeder's conversion. The bank read data registers
# reach u_feed_a.converted_q late: on run full-10's routed top before this
# stage (5_3_route.odb on its own extraction) the worst path, from
# u_bank_7.data_bus_q[0], missed setup by 37.5 ps at SS with the gate fed
# straight from the tree. Each BUFx4 ahead of the gate moves the
# conversion registers about 25 ps later at SS and 15 ps at FF. Worst
# slack in ps of the paths into and out of the registers (scan links among
# them left out), before any hold cell:
#
#   buffers  setup in  hold in D    hold in SI   hold out     setup out
#            SS        SS / FF      SS / FF      SS / FF      SS
#   0        -37.5     102.4/118.5   77.4/ 34.2   53.8/ 9.8   508.3
#   1        -15.2      77.4/104.0   52.5/ 19.7   76.0/22.8   483.4
#   2          7.4      52.1/ 89.3   27.2/  5.0   98.7/36.0   458.0
#   3         30.0      26.8/ 74.6    1.8/ -9.7  121.3/49.1   432.7
#   4         52.6       1.4/ 59.8  -23.5/-24.4  143.9/62.3   407.3
#
# Three buffers leave the most even margins, +30.0 ps of setup against
# +26.8 ps of hold at SS. The hold miss that remains is on one scan link
# (u_writeback.g_scaled[14].entry_q[17] to converted_q[113]/SI, -9.7 ps at
# FF), which has the setup slack for the delay cells below. The skew comes
# ahead of those cells, which must see the later capture on the scan inputs
# (46 of them missed by up to 52 ps at SS in run full-4, where it came
# after). The gate's clock net has no other load, and it is routed again
# with the new ones.
set skew_gate [$block findInst u_feed_a.u_gate_converted.u_icg]
set skew_nets [list [[$skew_gate findITerm CLK] getNet]]
for {set stage 0} {$stage < 3} {incr stage} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins [list [get_pins u_feed_a.u_gate_converted.u_icg/CLK]] \
    -buffer_name clkbuf_skew_converted_$stage -net_name clknet_skew_converted_$stage
  lappend skew_nets [[$skew_gate findITerm CLK] getNet]
}
foreach net $skew_nets {
  $net setSigType CLOCK
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Useful skew at the B feeder's head registers. Their paths from the bank
# read data registers under the north SRAM row, which are clocked up to
# 70 ps after them on the same north subtree, run through a fanout of 69
# and a ten-level carry chain, and missed setup by up to 23.7 ps at SS
# (run full-4) and 37.6 ps (eco-trial-6). Their own paths onward had 778 ps
# to spare (run full-4). The head registers whose data input has less than
# 30 ps of setup slack are moved, leaf by leaf, behind two BUFx4, about
# 48 ps at SS; the hold cells that follow see the later capture.
set head_leaves [dict create]
foreach pin [get_pins u_feed_b.head_data_q*/D] {
  if {[get_property $pin slack_max] < 30} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend head_leaves [$leaf getName] [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
  }
}
set head_group 0
dict for {leaf clock_pins} $head_leaves {
  for {set stage 0} {$stage < 2} {incr stage} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pins \
      -buffer_name clkbuf_skew_head_${head_group}_$stage \
      -net_name clknet_skew_head_${head_group}_$stage
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $clock_pins 0]]]
    [[$inst findITerm CLK] getNet] setSigType CLOCK
  }
  puts "eco: [llength $clock_pins] head registers on $leaf clocked two buffers later"
  incr head_group
}

# Hold on the extracted wires
set added [insert_hold_cells 12 eco_hold]
puts "eco: $added delay cells at register and tile inputs"

# SRAM inputs take the 12 ps margin of the other inputs. The SRAM's hold
# check is 50 ps at every slew in its typical view, and the SDC's 10%
# check derate already stands for the corners that the view lacks. In run
# full-10 the new route moved the SRAM clock pins by -34.5 to +30.4 ps at
# FF, and up to 39.4 ps later against their launching registers. Almost
# all of it lay in the wire up each pin channel into the macro's 25 fF
# clock pin, which now ends at a buffer beside the pin, while the branch
# above that wire moved 5 to 12 ps earlier.

# Only the new and resized cells move.
legalise_new_cells $unchanged

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

# An incremental route of the changed nets left the router with 1.8
# million markers on wires it had not touched, as on the tile. Every
# signal wire is therefore removed, and the top is routed again from fresh
# guides with the settings of its global route stage. Clock nets are
# routed again too: with their wires kept, the router stopped on clock
# nets whose pins it did not reach (eco-trial-4). The new route moves clock
# arrivals by up to 56 ps at FF (the SRAM branch's feed in eco-trial-3), so
# hold is mended ahead of it with a margin of 12 ps, and 29 ps at SRAM
# inputs and behind tile outputs. A margin of 20 ps everywhere took 4,872
# cells and crashed the router's incremental update (eco-trial-5).
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
routing_settings
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file $reports/5_4_eco_congestion.rpt

# One incremental block on the new global routes: setup first, then slew,
# capacitance and the clock leaves. Every resize waits for this point: on
# the routed database the router's callback crashed the session at the
# first cell swap of repair_timing. With the slew repair in a block of its
# own ahead of the setup repair, the router stopped inside repair_timing
# (GRT-0228, an edge usage of 65535, after GRT-0304 on nets that the slew
# repair had split) in eco-trial-5, eco-trial-7 and eco-trial-8, the last
# with a fresh global route between the blocks; repair_timing never
# stopped as the first edit of a block.
estimate_parasitics -global_routing
set unchanged [instance_masters]
global_route -start_incremental

# Setup with SLVT allowed, as in the earlier repairs. Without it the routed
# top missed by 125 ps at SS (run full-3).
allow_slvt 1
repair_timing -setup -setup_margin $eco_setup_margin -max_passes $setup_passes -repair_tns 100
allow_slvt 0

# The new route lays some nets longer than the first: in run full-3, 523
# pins ended over the slew limit after it. The detailed route still left
# 2-pin nets from placement buffers up to 25% over the slew limit after a
# repair with 20% margin on these routes (run route-trial-1), so the margin
# is wider here. Sixteen such nets were still over it in run full-4, so
# long wires are split as well.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 40 -cap_margin 30 -max_wire_length 120
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Clock leaves whose registers see slow edges get the strongest buffer.
# The limit is 60 ps at TT, about 75 ps at SS.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {[get_property $pin slew_max] < 75} {
    continue
  }
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]
          && [[$driver getMaster] getName] ne "BUFx24_ASAP7_75t_L"} {
        dict set leaf_drivers [$driver getName] 1
      }
    }
  }
}
foreach name [dict keys $leaf_drivers] {
  replace_cell [get_cells $name] BUFx24_ASAP7_75t_L
}
puts "eco: [dict size $leaf_drivers] clock leaf buffers made BUFx24"

legalise_new_cells $unchanged
global_route -end_incremental -allow_congestion \
  -congestion_report_file $reports/5_4_eco_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

place_fill
global_connect
check_placement

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1

write_db $::env(OUT)

# The hold stage times this route on an extraction of its own, made once
# the database is written, since extraction drops the router's patches.
write_extraction [file rootname $::env(OUT)].spef
