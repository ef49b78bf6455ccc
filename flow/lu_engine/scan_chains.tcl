# ==========================================================================
# scan_chains.tcl  Top scan chains stitched in clock tree order
# ==========================================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Each clock net is a node of the tree, holding the scan flops on it and the
# nets behind its buffers, inverters and clock gates. A flop's leaf is its
# clock net, its gate the nearest clock gate above it (or the port), and its
# region the lowest cell between its gate and its leaf buffer that drives a
# single load. That cell is a region buffer or a delay buffer ahead of one,
# or the gate itself where no region buffer splits the gate.
proc walk_tree {net gate region} {
  global own children subtree leaf_of gate_of region_of centre
  set own($net) {}
  set children($net) {}
  set subtree($net) {}
  set loads [net_loads $net]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      set box [$inst getBBox]
      set centre($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}]]
      set leaf_of($inst)   $net
      set gate_of($inst)   $gate
      set region_of($inst) $region
      lappend own($net) $inst
      continue
    }
    if {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
      set child_gate   $inst
      set child_region $inst
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      set child_gate $gate
      set child_region [expr {[llength $loads] == 1 ? [net_driver $net] : $region}]
      if {$child_region eq ""} {
        set child_region $region
      }
    } else {
      continue
    }
    if {$output eq "NULL"} {
      continue
    }
    walk_tree $output $child_gate $child_region
    if {[llength $subtree($output)] > 0} {
      lappend children($net) $output
      lappend subtree($net) {*}$subtree($output)
    }
  }
  lappend subtree($net) {*}$own($net)
}

proc distance {point inst} {
  lassign $point x y
  lassign $::centre($inst) flop_x flop_y
  return [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
}

proc nearest {point insts} {
  set best ""
  set best_distance inf
  foreach inst $insts {
    set value [distance $point $inst]
    if {$value < $best_distance} {
      set best $inst
      set best_distance $value
    }
  }
  return [list $best $best_distance]
}

# Depth-first order of a subtree from a point. The flops of one leaf go
# together, each to its nearest remaining neighbour, and the next group or
# subtree is the one with the flop nearest to where the last one ended.
proc tree_order {net point} {
  global own children subtree centre
  set items {}
  if {[llength $own($net)] > 0} {
    lappend items [list leaf $net]
  }
  foreach child $children($net) {
    lappend items [list tree $child]
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      lassign $item kind node
      set flops [expr {$kind eq "leaf" ? $own($node) : $subtree($node)}]
      set value [lindex [nearest $point $flops] 1]
      if {$value < $best_distance} {
        set best $index
        set best_distance $value
      }
      incr index
    }
    lassign [lindex $items $best] kind node
    set items [lreplace $items $best $best]
    if {$kind eq "tree"} {
      lappend order {*}[tree_order $node $point]
    } else {
      set left $own($node)
      while {[llength $left] > 0} {
        set inst [lindex [nearest $point $left] 0]
        lappend order $inst
        set left [lsearch -all -inline -not -exact $left $inst]
        set point $centre($inst)
      }
    }
    set point $centre([lindex $order end])
  }
  return $order
}

proc port_centre {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# --------------------------------------------------------------------------
# Scan flops by clock
# --------------------------------------------------------------------------

set flops [dict create]
foreach {clock first_chain} {clk 8 ring_clk 10} {
  set port_net [[$block findBTerm $clock] getNet]
  walk_tree $port_net $clock $clock
  dict set flops $clock [tree_order $port_net [port_centre scan_in\[$first_chain\]]]
}

# Synchroniser first stages never join a chain, whatever their master.
set sync_first_stage {sync[^/.]*[/.]stage_q\\\[0\\\]$}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $sync_first_stage [$inst getName]]} {
    error "scan chains: synchroniser first stage [$inst getName] is a scan flop"
  }
  if {![info exists leaf_of($inst)]} {
    error "scan chains: [$inst getName] is clocked neither from clk nor from ring_clk through the tree"
  }
}

# The core flops are cut in the middle of the tree order into two chains of
# equal length, the first half on scan_in[8] and the second on scan_in[9].
set core [dict get $flops clk]
set half [expr {([llength $core] + 1) / 2}]
set chains [dict create \
  8  [lrange $core 0 [expr {$half - 1}]] \
  9  [lrange $core $half end] \
  10 [dict get $flops ring_clk]]

# --------------------------------------------------------------------------
# Chain ports
# --------------------------------------------------------------------------

# buffer_ports in the clock stage passes over an input with no load and an
# output driven from a tie, as these scan ports are until they are stitched.
# They get the same port buffer here, beside their pin.
proc port_buffer {name port source sink} {
  set cell [$::db findMaster BUFx4_ASAP7_75t_L]
  set inst [odb::dbInst_create $::block $cell $name]
  set core [$::block getCoreArea]
  lassign [port_centre $port] x y
  set x [expr {max([$core xMin], min([$core xMax] - [$cell getWidth], $x - [$cell getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$cell getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $sink
  return $inst
}

proc is_buffer {inst} {
  return [expr {$inst ne "" && [string match BUF* [[$inst getMaster] getName]]}]
}

set port_buffers 0
set scan_inputs  [dict create]
set scan_outputs [dict create]
dict for {chain order} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 0} {
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    port_buffer scan_in_buffer_$chain "scan_in\[$chain\]" $net $buffered
    incr port_buffers
    set net $buffered
  }
  while {[llength [net_loads $net]] == 1} {
    set inst [[lindex [net_loads $net] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  dict set scan_inputs $chain $net

  # The RTL drives scan_out from a tie through a buffer, and a port buffer
  # may stand in front of it. The first buffer of the run takes the last QN.
  set port "scan_out\[$chain\]"
  set net [[$block findBTerm $port] getNet]
  set buffer [net_driver $net]
  if {![is_buffer $buffer]} {
    error "scan chains: $port has no port buffer"
  }
  set source [[$buffer findITerm A] getNet]
  if {![is_buffer [net_driver $source]]} {
    set feed [odb::dbNet_create $block scan_out_feed_$chain]
    [$buffer findITerm Y] disconnect
    [$buffer findITerm Y] connect $feed
    port_buffer scan_out_buffer_$chain $port $feed $net
    incr port_buffers
  }
  while {[is_buffer [net_driver $source]] && [llength [net_loads $source]] == 1} {
    set buffer [net_driver $source]
    set source [[$buffer findITerm A] getNet]
  }
  dict set scan_outputs $chain [$buffer findITerm A]
}

# --------------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------------

# SDFH has QN only, so every link inverts. Each SI is taken off its tie
# net first, and the ties left without a load are removed afterwards.
set tie_nets [dict create]
dict for {chain order} $chains {
  set previous [dict get $scan_inputs $chain]
  foreach inst $order {
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne "NULL"} {
      dict set tie_nets [$old getName] $old
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set input [dict get $scan_outputs $chain]
  set old [$input getNet]
  dict set tie_nets [$old getName] $old
  $input disconnect
  $input connect $previous
}

# --------------------------------------------------------------------------
# Unused ties
# --------------------------------------------------------------------------

set removed 0
dict for {name net} $tie_nets {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

# --------------------------------------------------------------------------
# Legalise
# --------------------------------------------------------------------------

if {$port_buffers > 0} {
  detailed_placement
  check_placement
  global_connect
}

# --------------------------------------------------------------------------
# Chain report
# --------------------------------------------------------------------------

# A link changes its leaf, region or gate when the flop before it has
# another. The three counts nest.
set summary {}
dict for {chain order} $chains {
  set changes [dict create leaf 0 region 0 gate 0]
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    if {$leaf_of($from) ne $leaf_of($to)} {
      dict incr changes leaf
    }
    if {$region_of($from) ne $region_of($to)} {
      dict incr changes region
    }
    if {$gate_of($from) ne $gate_of($to)} {
      dict incr changes gate
    }
  }
  lappend summary [format "# %-5d  %6d  %6d  %6d  %6d  %6d" $chain [llength $order] \
    [expr {[llength $order] - 1}] [dict get $changes leaf] [dict get $changes region] [dict get $changes gate]]
  puts [format "scan chains: chain %2d, %5d flops, %5d leaf, %5d region and %5d gate changes" $chain \
    [llength $order] [dict get $changes leaf] [dict get $changes region] [dict get $changes gate]]
}

set reports build/$block_name/reports
file mkdir $reports
set handle [open $reports/scan_chains.txt w]
puts $handle "# scan chains of $top, written by flow/lu_engine/scan_chains.tcl"
puts $handle "# order 0 takes scan_in\[chain\] on SI; every later SI takes the QN of the flop before it,"
puts $handle "# and scan_out\[chain\] takes the QN of the last flop through its buffers"
puts $handle "# links of each chain that change leaf buffer, region subtree or clock gate:"
puts $handle [format "# %-5s  %6s  %6s  %6s  %6s  %6s" chain flops links leaf region gate]
foreach line $summary {
  puts $handle $line
}
puts $handle [format "%-5s  %-5s  %s" chain order instance]
dict for {chain order} $chains {
  set index 0
  foreach inst $order {
    puts $handle [format "%-5d  %-5d  %s" $chain $index [string map {\\ {}} [$inst getName]]]
    incr index
  }
}
close $handle
puts "scan chains: $port_buffers port buffers added, $removed tie cells removed"

write_db $::env(OUT)
