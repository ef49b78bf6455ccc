# ==========================================================================
# sinks.tcl  lu_engine far clock sinks moved to their nearest leaf
# ==========================================================================
#
# A register more than 40 um from the clock buffer that drives it moves to
# the nearest leaf of the same subtree. In run full-6,
# u_stream.skid_data_q[168] sat 140 um from the rest of its leaf and saw
# 81 ps of clock slew at TT (limit 60). In run full-7, two synchronizer
# stages (DFFHQN, u_ring_cdc.u_sync_request.stage_q[0] and
# u_sync_ring_reset.stage_q[0]) hung 90 and 52 um from a buffer of the
# tree's second level, clkbuf_1_1_0_clk_regs, and saw 77.9 ps: so every
# register and latch counts, on a leaf or on any other buffer of the tree.
# That small subtree has no leaves, so a far register with no nearer leaf
# gets a buffer of its own beside it, shared by the far registers of the
# same net within 20 um; it adds a buffer's delay to their clock.
# Each move changes the clock arrival of the register and of its old and
# new leaf's other sinks: in run clean-1, where the moves came after the
# last hold cells, u_stream.main_data_q[101] moved from 53 um to 5 um of
# its leaf and its successor missed hold by 9.2 ps at FF. So the moves come
# in a stage of their own, routed and extracted, and the clean stage after
# it times and mends hold on that extraction.

source flow/lib/corners.tcl
source flow/lu_engine/repair_lib.tcl
source flow/lu_engine/route_lib.tcl

set block   [ord::get_db_block]
set reports build/$block_name/reports
set dbu     [$block getDbUnitsPerMicron]
file mkdir $reports

# Leaf buffers by subtree; a tree buffer's name ends in its subtree's clock
# net: clkbuf_leaf_<n>_<net> for a leaf, clkbuf_<level>_<i>_<j>_<net> or
# clkbuf_<level>_<i>__f_<net> for the levels above it.
set tree_buffer {^clkbuf_(?:leaf_\d+|\d+_\d+(?:_\d+|__f))_(.+)$}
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

open_route
set unchanged  [instance_masters]
set far_limit  [expr {40 * $dbu}]
set moved_nets [dict create]
set moved 0
set lonely [dict create]
foreach inst [$block getInsts] {
  set clock_pin [register_clock_pin $inst]
  if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp $tree_buffer [$driver getName] -> subtree]} {
    continue
  }
  set here [centre $inst]
  if {[distance $here [centre $driver]] <= $far_limit} {
    continue
  }
  set nearest $driver
  if {[dict exists $leaves $subtree]} {
    foreach leaf [dict get $leaves $subtree] {
      if {[distance $here [centre $leaf]] < [distance $here [centre $nearest]]} {
        set nearest $leaf
      }
    }
  }
  if {$nearest eq $driver} {
    dict lappend lonely [$net getName] $inst
    puts "sinks: [$inst getName] lies\
      [format %.1f [expr {[distance $here [centre $driver]] / double($dbu)}]] um from\
      [$driver getName], with no nearer leaf"
    continue
  }
  set target [[$nearest findITerm Y] getNet]
  $clock_pin disconnect
  $clock_pin connect $target
  dict set moved_nets [$net getName] $net
  dict set moved_nets [$target getName] $target
  incr moved
  puts "sinks: [$inst getName] moved from [$driver getName] to [$nearest getName],\
    [format %.1f [expr {[distance $here [centre $driver]] / double($dbu)}]] um to\
    [format %.1f [expr {[distance $here [centre $nearest]] / double($dbu)}]] um"
}
puts "sinks: $moved registers moved"

# Far registers with no nearer leaf: one buffer beside each group.
set near_limit [expr {20 * $dbu}]
set buffered 0
dict for {name insts} $lonely {
  set net [$block findNet $name]
  while {[llength $insts] > 0} {
    set first [lindex $insts 0]
    set group {}
    set rest  {}
    foreach inst $insts {
      if {[distance [centre $inst] [centre $first]] <= $near_limit} {
        lappend group $inst
      } else {
        lappend rest $inst
      }
    }
    set insts $rest
    set pins {}
    set x 0
    set y 0
    foreach inst $group {
      set iterm [register_clock_pin $inst]
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
      -buffer_name sink_buffer_$buffered -net_name sink_buffer_net_$buffered
    set new_net [[register_clock_pin $first] getNet]
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    dict set moved_nets $name $net
    dict set moved_nets [$new_net getName] $new_net
    puts "sinks: [llength $group] far registers of $name ([$first getName] first)\
      driven from [$buffer getName]"
    incr buffered
  }
}
puts "sinks: $buffered buffers beside far registers"
if {$buffered > 0} {
  legalise_new_cells $unchanged
}

close_route $moved_nets $reports/5_6_sinks_drc.rpt sinks

# --------------------------------------------------------------------------
# Own timing, for the log; the clean stage reads the SPEF
# --------------------------------------------------------------------------

extract_and_read
set ::clock_tree_built 1
read_sdc $sdc_func
worst_slacks sinks after
clock_slew_report sinks
