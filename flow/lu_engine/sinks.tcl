# ==========================================================================
# sinks.tcl  lu_engine far clock sinks moved to their nearest leaf
# ==========================================================================
#
# A register more than 40 um from its leaf buffer moves to the nearest leaf
# of the same subtree. In run full-6, u_stream.skid_data_q[168] sat 140 um
# from the rest of its leaf and saw 81 ps of clock slew at TT (limit 60).
# Each move changes the clock arrival of the register and of its old and
# new leaf's other sinks: in run clean-1, where the moves came after the
# last hold cells, u_stream.main_data_q[101] moved from 53 um to 5 um of
# its leaf and its successor missed hold by 9.2 ps at FF. So the moves come
# in a stage of their own, routed and extracted, and the clean stage after
# it times and mends hold on that extraction.

source flow/lib/corners.tcl
source flow/lu_engine/route_lib.tcl

set block   [ord::get_db_block]
set reports build/$block_name/reports
set dbu     [$block getDbUnitsPerMicron]
file mkdir $reports

# Leaf buffers by subtree; a leaf's name ends in its subtree's clock net.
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
set far_limit [expr {40 * $dbu}]
set moved_nets [dict create]
set moved 0
foreach inst [$block getInsts] {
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
  foreach leaf [dict get $leaves $subtree] {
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
  incr moved
  puts "sinks: [$inst getName] moved from [$driver getName] to [$nearest getName],\
    [format %.1f [expr {[distance $here [centre $driver]] / double($dbu)}]] um to\
    [format %.1f [expr {[distance $here [centre $nearest]] / double($dbu)}]] um"
}
puts "sinks: $moved registers moved"

close_route $moved_nets $reports/5_6_sinks_drc.rpt sinks

# --------------------------------------------------------------------------
# Own timing, for the log; the clean stage reads the SPEF
# --------------------------------------------------------------------------

extract_and_read
set ::clock_tree_built 1
read_sdc $sdc_func
worst_slacks sinks after
clock_slew_report sinks
