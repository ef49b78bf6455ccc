# ==========================================================================
# clock.tcl  lu_engine clock structure, trunk, H-tree and branches
# ==========================================================================

source flow/lib/corners.tcl
source flow/lu_engine/clock_lib.tcl
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Scan enable and test mode are held by case analysis, which buffer_ports
# skips, so it is lifted while the buffers go in.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 [get_ports {scan_en test_mode}]

# --------------------------------------------------------------------------
# Floorplan facts
# --------------------------------------------------------------------------

set tiles {}
set srams {}
set macro_boxes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lu_tile          { lappend tiles $inst }
    fakeram7_256x256 { lappend srams $inst }
    default          { continue }
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set array_west  1e9
set array_east  0
set array_south 1e9
set array_north 0
foreach tile $tiles {
  set box [$tile getBBox]
  set array_west  [expr {min($array_west,  [$box xMin] / double($dbu))}]
  set array_east  [expr {max($array_east,  [$box xMax] / double($dbu))}]
  set array_south [expr {min($array_south, [$box yMin] / double($dbu))}]
  set array_north [expr {max($array_north, [$box yMax] / double($dbu))}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [$::block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc region_of {x y} {
  if {$y > $::array_north} { return north }
  if {$y < $::array_south} { return south }
  if {$x < $::array_west}  { return west }
  return channels
}

# A point moved out of the macros along one axis, for buffers on a route
proc clear_point {x y axis} {
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set offset [expr {$sign * $step * 1.0}]
      set test_x [expr {$axis == 0 ? $x + $offset : $x}]
      set test_y [expr {$axis == 1 ? $y + $offset : $y}]
      set blocked 0
      foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$test_x > $x0 - 1.5 && $test_x < $x1 + 1.5 && $test_y > $y0 - 1.5 && $test_y < $y1 + 1.5} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        return [list $test_x $test_y]
      }
    }
  }
  return [list $x $y]
}

# --------------------------------------------------------------------------
# Structure helpers
# --------------------------------------------------------------------------

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer centred on (x, y) in um, from net source to net sink
proc clock_buffer {name master x y source sink} {
  set cell [$::db findMaster $master]
  set inst [odb::dbInst_create $::block $cell $name]
  set dbu  [$::block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] \
                    [expr {round($y * $dbu) - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $sink
  return $inst
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc arrivals {pins} {
  set values {}
  foreach iterm $pins {
    lappend values [arrival $iterm]
  }
  return $values
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc clock_output {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# Register clock pins below a clock pin, through buffers and gates
proc registers_below {iterm} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list $iterm]
  }
  set output [clock_output $inst]
  if {$output eq "NULL" || $output eq ""} {
    return {}
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set pins {}
  foreach load [net_loads $net] {
    lappend pins {*}[registers_below $load]
  }
  return $pins
}

# --------------------------------------------------------------------------
# Tile and SRAM clock pins off the net
# --------------------------------------------------------------------------

# The tree builder would put both on one macro tree with the registers'
# gates. The tile pins get the H-tree below and the SRAMs a branch of
# their own.
set tile_pins {}
foreach tile $tiles {
  set pin [$tile findITerm clk]
  lappend tile_pins $pin
  $pin disconnect
}
set sram_pins {}
foreach sram $srams {
  set pin [$sram findITerm clk]
  lappend sram_pins $pin
  $pin disconnect
}

# --------------------------------------------------------------------------
# Region branches
# --------------------------------------------------------------------------

# The free registers of each region, and each gate's registers in each
# region, get a buffer of their own at their centroid. The
# tree builder then builds one subtree below each, and each is fed from
# the point of the trunk or H-tree whose arrival suits it.
proc region_buffers {net prefix} {
  array set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_register $inst]} {
      continue
    }
    lassign [pin_centre $iterm] x y
    lappend members([region_of $x $y]) $iterm
  }
  foreach region [lsort [array names members]] {
    if {$prefix eq "free" && $region eq "channels"} {
      set ::channel_registers $members($region)
      foreach iterm $members($region) {
        $iterm disconnect
      }
      continue
    }
    foreach {name pins} [band_sections $region $members($region)] {
      set x 0.0
      set y 0.0
      foreach iterm $pins {
        lassign [pin_centre $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set count [llength $pins]
      set branch [clock_net clknet_${prefix}_$name]
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $branch
      }
      clock_buffer clkbuf_${prefix}_$name BUFx12f_ASAP7_75t_L \
        [expr {$x / $count}] [expr {$y / $count}] $net $branch
      lappend ::leaf_nets [$branch getName]
      puts [format "clock: %-40s %-8s %5d registers" $prefix $name $count]
    }
  }
}

# Registers of a band or of the west strip that spread wider than
# section_width along it are split into sections of equal length, each
# with a region buffer and subtree of its own. One subtree across the
# whole north band (the datapath gate's, run full-10) hung a leaf 166 um
# east of its parent behind a wire buffer and spread the band over 95 ps
# at SS. In the west strip the spare flops south of the ring node hung on
# such a long branch of the free subtree and came 70 ps after the strip's
# mean (run spare-1).
set section_width 120.0
proc band_sections {region pins} {
  switch $region {
    north - south { set axis 0 }
    west          { set axis 1 }
    default       { return [list $region $pins] }
  }
  set low  1e9
  set high -1e9
  foreach iterm $pins {
    set position [lindex [pin_centre $iterm] $axis]
    set low  [expr {min($low, $position)}]
    set high [expr {max($high, $position)}]
  }
  set count [expr {int(ceil(($high - $low) / $::section_width))}]
  if {$count < 2} {
    return [list $region $pins]
  }
  array set parts {}
  foreach iterm $pins {
    set position [lindex [pin_centre $iterm] $axis]
    lappend parts([expr {min($count - 1, int(($position - $low) / ($high - $low) * $count))}]) $iterm
  }
  set sections {}
  foreach index [lsort -integer [array names parts]] {
    lappend sections ${region}_[expr {$index + 1}] $parts($index)
  }
  return $sections
}

set root_net [[$block findBTerm clk] getNet]
set gates {}
foreach iterm [$root_net getITerms] {
  if {[is_gate [$iterm getInst]]} {
    lappend gates [$iterm getInst]
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set leaf_nets {}
set channel_registers {}
region_buffers $root_net free
foreach gate $gates {
  set net [[$gate findITerm GCLK] getNet]
  region_buffers $net [string map {. _ [ _ ] _ \\ {}} [$gate getName]]
  lappend leaf_nets [$net getName]
}

# A gate that the placer left by its enable logic, far from its
# registers, moves to the middle of its region buffers. Its long gated
# net is then a feed of the trunk's kind, whose delay scales between
# corners as the other branches' feeds do.
set moved_gates 0
foreach gate $gates {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    if {[regexp {^clkbuf_u_} [[$iterm getInst] getName]]} {
      lassign [pin_centre $iterm] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  lassign [clear_point [expr {$x / $count - 2.0}] [expr {$y / $count}] 0] x y
  lassign [pin_centre [$gate findITerm CLK]] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 20.0} {
    set master [$gate getMaster]
    $gate setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] \
                      [expr {round($y * $dbu) - [$master getHeight] / 2}]
    incr moved_gates
  }
}
puts "clock: $moved_gates gates moved to their registers"
set ring_net [[$block findBTerm ring_clk] getNet]
lappend leaf_nets [$ring_net getName]

# The channel registers (column broadcast and tile reset) lie one or two
# beside each tile, next to its H-tree leaf. Each gets a buffer of its
# own, and those buffers are fed by row from the H-tree once it stands.
set channel_leaves {}
set index 0
foreach iterm $channel_registers {
  lassign [pin_centre $iterm] x y
  set leaf [clock_net clknet_channel_[incr index]]
  $iterm connect $leaf
  set cell [$db findMaster BUFx4_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $cell clkbuf_channel_$index]
  $inst setLocation [expr {round(($x + 2.0) * $dbu) - [$cell getWidth] / 2}] \
                    [expr {round($y * $dbu) - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $leaf
  lappend channel_leaves $inst
}
puts "clock: [llength $channel_leaves] channel registers with a buffer each"

# --------------------------------------------------------------------------
# Branch subtrees
# --------------------------------------------------------------------------

# Only the nets below the branch roots get a tree. Their means are evened
# below by shared delay at the roots, not by the builder's balancing, which
# added long delay chains under the register tap in run full-9.
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}]
clock_tree_synthesis \
  -clk_nets [join $leaf_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_buffer BUFx16f_ASAP7_75t_L \
  -apply_ndr none \
  -repair_clock_nets

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# The branch roots come off the port net, which the root buffer at the pin
# then drives alone.
# The builder's clock net repair puts wire buffers on the port net, which
# the trunk's feeds replace.
set port_net [[$block findBTerm clk] getNet]
proc flatten_wire_buffers {net} {
  set roots {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![is_gate $inst] && ![is_register $inst] && ![regexp {^clkbuf_(free|u)_} [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      set below [flatten_wire_buffers $output]
      foreach load $below {
        $load disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      foreach load $below {
        $load connect $net
      }
      lappend roots {*}$below
    } else {
      lappend roots $iterm
    }
  }
  return $roots
}
set branch_roots [flatten_wire_buffers $port_net]
puts "clock: [llength $branch_roots] branch roots on the port net"
foreach iterm $branch_roots {
  $iterm disconnect
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set trunk_net [clock_net clk_trunk]
clock_buffer clkroot BUFx16f_ASAP7_75t_L $port_x 2.0 $port_net $trunk_net

# --------------------------------------------------------------------------
# Tile H-tree
# --------------------------------------------------------------------------

# One leaf buffer above each tile pin, in the channel over the tile's north
# edge, then binary levels at the midpoints of their children: halves of
# the array, halves of each half, row pairs and column pairs. Each node
# then lands in a channel, and every pin sees the same wire and buffers.
set leaves {}
foreach pin $tile_pins {
  lassign [pin_centre $pin] x y
  set tile_top [expr {[[[$pin getInst] getBBox] yMax] / double($dbu)}]
  set leaf_net [clock_net clknet_tile_[[$pin getInst] getName]]
  $pin connect $leaf_net
  lappend leaves [list $x [expr {$tile_top + 1.0}] $leaf_net]
}

# Builds the level above points and returns {x y net} of the node that
# drives them. Axis order by level: x, y, y, x.
proc htree {points level} {
  if {[llength $points] == 1} {
    return [lindex $points 0]
  }
  set axis   [lindex {0 1 1 0} [expr {$level % 4}]]
  set sorted [lsort -real -index $axis $points]
  set half   [expr {[llength $sorted] / 2}]
  set low    [htree [lrange $sorted 0 [expr {$half - 1}]] [expr {$level + 1}]]
  set high   [htree [lrange $sorted $half end] [expr {$level + 1}]]
  set x      [expr {([lindex $low 0] + [lindex $high 0]) / 2.0}]
  set y      [expr {([lindex $low 1] + [lindex $high 1]) / 2.0}]
  set net    [clock_net clknet_htree_[incr ::htree_nets]]
  foreach child [list $low $high] {
    lassign $child child_x child_y child_net
    if {[string match clknet_tile_* [$child_net getName]]} {
      set master BUFx12f_ASAP7_75t_L
    } else {
      set master BUFx16f_ASAP7_75t_L
    }
    clock_buffer clkbuf_htree_[incr ::htree_buffers] $master $child_x $child_y $net $child_net
  }
  return [list $x $y $net]
}
set htree_nets    0
set htree_buffers 0
lassign [htree $leaves 0] centre_x centre_y centre_net

# The trunk runs north in the west strip beside the pin, east along the
# channel between tile rows 1 and 2, and north in the centre channel.
set channel_y [expr {$array_south + ($array_north - $array_south) / 2.0}]
set strip_x   [expr {$array_west - 6.0}]
set waypoints [list \
  [list $strip_x [expr {$channel_y / 2.0}]] \
  [list $strip_x $channel_y] \
  [list [expr {($strip_x + $centre_x) / 2.0}] $channel_y] \
  [list $centre_x $channel_y]]
set source $trunk_net
set index 0
foreach point $waypoints {
  set net [clock_net clknet_trunk_[incr index]]
  clock_buffer clkbuf_trunk_$index BUFx16f_ASAP7_75t_L {*}$point $source $net
  set source $net
}
set htree_tap [clock_buffer clkbuf_htree_centre BUFx16f_ASAP7_75t_L $centre_x $centre_y $source $centre_net]

# --------------------------------------------------------------------------
# SRAM branch
# --------------------------------------------------------------------------

# Each SRAM pin is driven by a buffer beside it at the top of its pin
# channel, and that buffer by one at the channel's foot. The wire up the
# channel then loads a buffer input instead of the macro's clock pin, and
# the branch delay lies in cells, which scale between corners as the
# register branches do. In run full-10 that wire alone was 78.7 ps at FF.
set sram_count 0
set sram_leaves {}
foreach pin $sram_pins {
  lassign [pin_centre $pin] x y
  set sram_box [[$pin getInst] getBBox]
  set foot_y [expr {[$sram_box yMin] / double($dbu) - 3.0}]
  set leaf_net [clock_net clknet_sram_[[$pin getInst] getName]]
  $pin connect $leaf_net
  set channel_net [clock_net clknet_sram_channel_[[$pin getInst] getName]]
  clock_buffer clkbuf_sram_[incr sram_count] BUFx12f_ASAP7_75t_L [expr {$x - 4.0}] [expr {$y - 1.0}] \
    $channel_net $leaf_net
  lappend sram_leaves [list [expr {$x - 4.0}] $foot_y $channel_net]
}

# Binary levels along the row under the macros, each node at the midpoint
# of its children, so that every pin sees the same buffers and wire
proc sram_tree {points} {
  if {[llength $points] == 1} {
    return [lindex $points 0]
  }
  set sorted [lsort -real -index 0 $points]
  set half   [expr {[llength $sorted] / 2}]
  set low    [sram_tree [lrange $sorted 0 [expr {$half - 1}]]]
  set high   [sram_tree [lrange $sorted $half end]]
  set x      [expr {([lindex $low 0] + [lindex $high 0]) / 2.0}]
  set y      [expr {min([lindex $low 1], [lindex $high 1]) - 2.0}]
  set net    [clock_net clknet_sram_node_[incr ::sram_count]]
  foreach child [list $low $high] {
    lassign $child child_x child_y child_net
    clock_buffer clkbuf_sram_node_[incr ::sram_count] BUFx16f_ASAP7_75t_L $child_x $child_y $net $child_net
  }
  return [list $x $y $net]
}
lassign [sram_tree $sram_leaves] sram_x sram_y sram_root_net
set sram_feed [clock_net clknet_sram_feed]
set sram_root [clock_buffer clkbuf_sram_root BUFx16f_ASAP7_75t_L $sram_x $sram_y $sram_feed $sram_root_net]
[$sram_root findITerm A] disconnect

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------

# A branch is a clock gate, a region buffer, the SRAM tree's root or a
# row of channel buffers. Each is fed from a tap on the trunk or H-tree,
# and a chain of delay buffers at its root, shared by all its registers,
# puts their mean on the target.
set branches {}
foreach iterm $branch_roots {
  set inst [$iterm getInst]
  lappend branches [dict create name [$inst getName] input $iterm \
    registers [registers_below $iterm] kind [expr {[is_gate $inst] ? "gate" : "region"}]]
}
lappend branches [dict create name clkbuf_sram_root input [$sram_root findITerm A] \
  registers $sram_pins kind sram]

# Channel buffers by tile row, each row fed from one H-tree node
array set channel_rows {}
foreach leaf $channel_leaves {
  lassign [pin_centre [$leaf findITerm A]] x y
  set row [expr {int(round(($y - $array_south) / 65.0))}]
  set side [expr {$x < ($array_west + $array_east) / 2.0 ? "west" : "east"}]
  lappend channel_rows(${row}_$side) $leaf
}
foreach key [lsort [array names channel_rows]] {
  set net [clock_net clknet_channel_row_$key]
  set x 0.0
  set y 0.0
  set registers {}
  foreach leaf $channel_rows($key) {
    [$leaf findITerm A] connect $net
    lassign [pin_centre [$leaf findITerm A]] leaf_x leaf_y
    set x [expr {$x + $leaf_x / [llength $channel_rows($key)]}]
    set y [expr {$y + $leaf_y / [llength $channel_rows($key)]}]
    lappend registers {*}[registers_below [$leaf findITerm A]]
  }
  lassign [clear_point $x $y 0] x y
  set root [clock_buffer clkbuf_channel_row_$key BUFx8_ASAP7_75t_L $x $y $sram_feed $net]
  [$root findITerm A] disconnect
  lappend branches [dict create name [$root getName] input [$root findITerm A] \
    registers $registers kind channels]
}
puts "clock: [llength $branches] branches"

# Tap points: the inputs of the trunk and H-tree buffers
proc tap_points {} {
  set points {}
  foreach inst [$::block getInsts] {
    if {![regexp {^clkbuf_(trunk_\d+|htree_\d+|htree_centre)$} [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    lassign [pin_centre $input] x y
    lappend points [list [$inst getName] $x $y [arrival $input] [$input getNet]]
  }
  return $points
}

# --------------------------------------------------------------------------
# Feeds
# --------------------------------------------------------------------------

# A feed is a tap buffer beside the tap point and repeaters along an L to
# its branch's root, at most repeat_length apart, away from the macros.
set repeat_length 60.0
set feed_count 0
proc build_feed {tap_net tap_x tap_y x y} {
  global feed_count repeat_length
  set id [incr feed_count]
  set horizontal_first [expr {[lindex [clear_point $x $tap_y 0] 0] == $x}]
  if {$horizontal_first} {
    set corner [list $x $tap_y]
  } else {
    set corner [list $tap_x $y]
  }
  set points [list [list $tap_x $tap_y]]
  foreach {from to} [list [list $tap_x $tap_y] $corner $corner [list $x $y]] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(floor($length / $repeat_length))}]
    set axis [expr {abs($x1 - $x0) > abs($y1 - $y0) ? 0 : 1}]
    for {set step 1} {$step <= $count} {incr step} {
      set fraction [expr {$step / double($count + 1)}]
      lappend points [clear_point [expr {$x0 + ($x1 - $x0) * $fraction}] \
        [expr {$y0 + ($y1 - $y0) * $fraction}] $axis]
    }
  }
  set source $tap_net
  set index 0
  foreach point $points {
    set net [clock_net clknet_feed_${id}_[incr index]]
    set master [expr {$index == 1 ? "BUFx12f_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L"}]
    clock_buffer clkbuf_feed_${id}_$index $master {*}[clear_point {*}$point 0] $source $net
    set source $net
  }
  return $source
}

# --------------------------------------------------------------------------
# Branch insertion
# --------------------------------------------------------------------------

# Each branch is measured from a temporary feed at the trunk's end, which
# drives every root alone through one buffer.
detailed_placement
estimate_parasitics -placement
set insertion [dict create]
set probe_net [clock_net clknet_probe]
set probe [clock_buffer clkbuf_probe BUFx16f_ASAP7_75t_L $centre_x $channel_y $source $probe_net]
foreach branch $branches {
  set input [dict get $branch input]
  set inst [$input getInst]
  lassign [pin_centre $input] x y
  set net [clock_net clknet_probe_[$inst getName]]
  set buffer [clock_buffer clkbuf_probe_[$inst getName] BUFx12f_ASAP7_75t_L $x $y $probe_net $net]
  $input connect $net
}
estimate_parasitics -placement

# Region branches under one gate are evened first, by delay buffers at
# their region buffers' inputs, shared by every register below.
set branch_delays 0
proc delay_at {iterm count} {
  lassign [pin_centre $iterm] x y
  for {set index 0} {$index < $count} {incr index} {
    set source [$iterm getNet]
    set net [clock_net clknet_branch_delay_[incr ::branch_delays]]
    $iterm disconnect
    $iterm connect $net
    clock_buffer clkbuf_branch_delay_$::branch_delays BUFx4_ASAP7_75t_L {*}[clear_point [expr {$x - 1.0}] $y 0] \
      $source $net
  }
}

# Region buffers below a net, through the builder's buffers above them
proc region_inputs {net} {
  set found {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^clkbuf_u_} [$inst getName]]} {
      lappend found $iterm
    } elseif {![is_register $inst] && ![is_gate $inst] && [$inst findITerm Y] ne "NULL"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[region_inputs $output]
      }
    }
  }
  return $found
}

foreach gate $gates {
  set regions [region_inputs [[$gate findITerm GCLK] getNet]]
  if {[llength $regions] < 2} {
    continue
  }
  set means {}
  foreach iterm $regions {
    lappend means [mean [arrivals [registers_below $iterm]]]
  }
  set latest [tcl::mathfunc::max {*}$means]
  foreach iterm $regions value $means {
    set count [expr {int(round(($latest - $value) / $clock_delay_unit))}]
    delay_at $iterm $count
    puts [format "clock: %-60s %6.1f ps, %d delay buffers" [[$iterm getInst] getName] $value $count]
  }
}
estimate_parasitics -placement

foreach branch $branches {
  set input [dict get $branch input]
  set values [arrivals [dict get $branch registers]]
  dict set insertion [dict get $branch name] [expr {[mean $values] - [arrival $input]}]
  puts [format "clock: branch %-60s %-8s %5d pins insertion %6.1f spread %6.1f ps" [dict get $branch name] \
    [dict get $branch kind] [llength $values] [dict get $insertion [dict get $branch name]] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
foreach branch $branches {
  set input [dict get $branch input]
  set net [$input getNet]
  $input disconnect
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}
odb::dbInst_destroy $probe
odb::dbNet_destroy $probe_net

# The tile's own insertion at SS, and at FF early derated as the
# branches' early arrivals are
set tile_insertion [view_insertion [dict get [lindex $macros 0] lib_SS]]
puts [format "clock: tile insertion %.1f ps at SS" $tile_insertion]
set tile_insertion_fast [expr {0.95 * [view_insertion [dict get [lindex $macros 0] lib_FF]]}]
puts [format "clock: tile insertion %.1f ps at FF, early" $tile_insertion_fast]

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# Each branch goes to the latest tap point from which its feed still
# arrives in time, which keeps the clock path that it shares with the
# tiles and its neighbours long. A feed's delay is estimated from its
# length, with the figures that the first trial of this structure measured
# (clock-trial-1), and the branch's own delay chain takes up what is left.
set feed_base   52.0
set feed_per_um 0.61

# The latest tap point from which a root is reached by the time needed,
# or the earliest one with how late it is
proc plan_branch {branch needed} {
  global feed_base feed_per_um
  lassign [pin_centre [dict get $branch input]] x y
  set best {}
  set earliest {}
  foreach point [tap_points] {
    lassign $point point_name point_x point_y point_arrival
    set reach [expr {$point_arrival + $feed_base + $feed_per_um * (abs($x - $point_x) + abs($y - $point_y))}]
    if {$earliest eq "" || $reach < [lindex $earliest 1]} {
      set earliest [list $point $reach]
    }
    if {$reach <= $needed && ($best eq "" || $point_arrival > [lindex $best 0 3])} {
      set best [list $point $reach]
    }
  }
  if {$best eq ""} {
    return [list {*}$earliest [expr {[lindex $earliest 1] - $needed}]]
  }
  return [list {*}$best 0.0]
}

proc plan_taps {} {
  global branches insertion target
  set plan {}
  set late 0.0
  foreach branch $branches {
    if {[dict get $branch kind] eq "sram"} {
      continue
    }
    set name [dict get $branch name]
    set needed [expr {$target - [dict get $insertion $name]}]
    lassign [plan_branch $branch $needed] point reach behind
    set late [expr {max($late, $behind)}]
    lappend plan [dict create branch $branch point $point reach $reach needed $needed]
    puts [format "clock: plan %-50s needs %6.1f ps, tap %-20s at %6.1f ps reach %6.1f ps" $name $needed \
      [lindex $point 0] [lindex $point 3] $reach]
  }
  return [list $plan $late]
}

proc insert_tile_delay {count} {
  global htree_tap
  for {set index 0} {$index < $count} {incr index} {
    set input [[$htree_tap findITerm A] getNet]
    set net [clock_net clknet_delay_[incr ::tile_delays]]
    [$htree_tap findITerm A] disconnect
    [$htree_tap findITerm A] connect $net
    lassign [pin_centre [$htree_tap findITerm A]] x y
    clock_buffer clkbuf_delay_$::tile_delays BUFx4_ASAP7_75t_L [expr {$x - 1.0}] $y $input $net
  }
}

set tile_delays 0

# --------------------------------------------------------------------------
# Feeds
# --------------------------------------------------------------------------

# Branches on one tap point share its tap buffer, and those whose roots
# lie within cluster_reach of each other share a feed. Each branch then
# has a delay chain of its own from the feed's end.
set cluster_reach 30.0

proc build_plan {plan} {
  global cluster_reach clock_delay_unit chains
  array set by_point {}
  foreach entry $plan {
    lappend by_point([lindex [dict get $entry point] 0]) $entry
  }
  set clusters {}
  foreach point_name [lsort [array names by_point]] {
    set entries [lsort -command {apply {{a b} {
      lassign [pin_centre [dict get $a branch input]] ax ay
      lassign [pin_centre [dict get $b branch input]] bx by
      expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : ($ay < $by ? -1 : ($ay > $by ? 1 : 0)))}
    }}} $by_point($point_name)]
    set groups {}
    foreach entry $entries {
      lassign [pin_centre [dict get $entry branch input]] x y
      set placed 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y members
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_reach} {
          lappend members $entry
          lset groups $index [list $seed_x $seed_y $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $entry]]
      }
    }
    lassign [dict get [lindex $entries 0] point] tap_name tap_x tap_y tap_arrival tap_net
    set tap_output [$::block findNet clknet_tap_$tap_name]
    if {$tap_output eq "NULL"} {
      set tap_output [clock_net clknet_tap_$tap_name]
      clock_buffer clkbuf_tap_$tap_name BUFx4_ASAP7_75t_L {*}[clear_point $tap_x $tap_y 0] $tap_net $tap_output
    }
    foreach group $groups {
      lappend clusters [list $tap_output $tap_name $tap_x $tap_y [lindex $group 2]]
    }
  }

  foreach cluster $clusters {
    lassign $cluster tap_output tap_name tap_x tap_y members
    set x 0.0
    set y 0.0
    set levels 0
    foreach entry $members {
      lassign [pin_centre [dict get $entry branch input]] member_x member_y
      set x [expr {$x + $member_x / [llength $members]}]
      set y [expr {$y + $member_y / [llength $members]}]
    }
    set end [build_feed $tap_output $tap_x $tap_y $x $y]
    foreach entry $members {
      set level [expr {max(0, int(round(([dict get $entry needed] - [dict get $entry reach]) / $clock_delay_unit)))}]
      set name [dict get $entry branch name]
      dict set chains $name [list [$end getName] 0]
      set_level [dict get $entry branch] $level
    }
  }
  puts "clock: [llength $clusters] feeds"
}

# Feed, tap and chain cells left without a load come out
proc prune_feeds {} {
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$::block getInsts] {
      if {[regexp {^clkbuf_(chain|feed|tap)_} [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
        if {[llength [net_loads $net]] == 0} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          set removed 1
        }
      }
    }
  }
}

proc branch_mean {branch} {
  return [mean [arrivals [dict get $branch registers]]]
}

# Early arrivals at FF, the other end of the balance
proc branch_mean_fast {branch} {
  set values {}
  foreach iterm [dict get $branch registers] {
    lappend values [get_property [get_pins [pin_name $iterm]] arrival_min_rise]
  }
  return [mean $values]
}

# A branch's own chain of delay buffers from its feed's end to its root
proc set_level {branch level} {
  global chains block
  set name [dict get $branch name]
  lassign [dict get $chains $name] base old
  set key [string map {. _ [ _ ] _ \\ {}} $name]
  for {set step 1} {$step <= $old} {incr step} {
    set inst [$block findInst clkbuf_chain_${key}_$step]
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set input [dict get $branch input]
  $input disconnect
  set source [$block findNet $base]
  lassign [pin_centre $input] x y
  for {set step 1} {$step <= $level} {incr step} {
    set net [clock_net clknet_chain_${key}_$step]
    clock_buffer clkbuf_chain_${key}_$step BUFx4_ASAP7_75t_L {*}[clear_point [expr {$x - 1.5}] $y 0] $source $net
    set source $net
  }
  $input connect $source
  dict set chains $name [list $base $level]
}

# A branch is balanced at SS and FF at once, because a feed's wire keeps
# its delay between corners while a buffer's falls to about 0.55 of it.
# Each level is scored by the larger of its two errors, the FF one scaled
# up by that ratio, and a branch moves only for a clear gain.
set fast_ratio 0.55
proc level_passes {count} {
  global branches chains tile_pins tile_insertion tile_insertion_fast target sram_clock_lead \
    clock_delay_unit fast_ratio
  for {set pass 0} {$pass < $count} {incr pass} {
    estimate_parasitics -placement
    set target [expr {[mean [arrivals $tile_pins]] + $tile_insertion}]
    set fast_values {}
    foreach iterm $tile_pins {
      lappend fast_values [get_property [get_pins [pin_name $iterm]] arrival_min_rise]
    }
    set target_fast [expr {[mean $fast_values] + $tile_insertion_fast}]
    set moved 0
    set late 0.0
    foreach branch $branches {
      lassign [dict get $chains [dict get $branch name]] base level
      set error [expr {[branch_mean $branch] - $target}]
      if {[dict get $branch kind] eq "sram"} {
        set error [expr {$error + $sram_clock_lead}]
        set step [expr {int(round($error / $clock_delay_unit))}]
        set new [expr {max(0, $level - $step)}]
      } else {
        set error_fast [expr {([branch_mean_fast $branch] - $target_fast) / $fast_ratio}]
        set new $level
        set best [expr {max(abs($error), abs($error_fast))}]
        set current $best
        for {set try [expr {max(0, $level - 6)}]} {$try <= $level + 6} {incr try} {
          set shift [expr {($try - $level) * $clock_delay_unit}]
          set cost [expr {max(abs($error + $shift), abs($error_fast + $shift))}]
          if {$cost < $best - 0.15 * $clock_delay_unit} {
            set best $cost
            set new $try
          }
        }
        if {$current < 0.6 * $clock_delay_unit} {
          set new $level
        }
      }
      if {$new == 0 && $error > 0.7 * $clock_delay_unit} {
        set late [expr {max($late, $error)}]
      }
      if {$new != $level} {
        set_level $branch $new
        incr moved
        puts [format "clock: pass %d %-60s error %6.1f ps, level %d -> %d" $pass [dict get $branch name] \
          $error $level $new]
      }
    }
    puts [format "clock: pass %d, target %.1f ps, %d branches moved, latest %.1f ps behind" $pass $target $moved $late]
    if {$moved == 0} {
      break
    }
  }
  return $late
}

# The tile side is delayed by three buffers, about 80 ps at SS, which puts
# the register target near 634 ps. The SRAM branch is then fed from the
# latest trunk point from which it still arrives by the target less its
# lead. Its clock path then shares as much of the trunk with the register
# branches as it can, and reconvergence gives more of the derate back at
# FF. A point up to half a delay unit late is kept, because the H-tree's
# dummy loads later move the target by about 10 ps. The earliest point is
# the trunk's corner in the west strip, and from there any shortfall is
# made up by more tile delay.
set tile_delay_stages 3
insert_tile_delay $tile_delay_stages
set chains [dict create]
foreach branch $branches {
  if {[dict get $branch kind] eq "sram"} {
    set sram_branch $branch
  }
}
set sram_taps [list [$htree_tap findITerm A] [[$block findInst clkbuf_delay_1] findITerm A]]
foreach name {clkbuf_trunk_4 clkbuf_trunk_3 clkbuf_trunk_2} {
  lappend sram_taps [[$block findInst $name] findITerm A]
}
lassign [pin_centre [$sram_root findITerm A]] x y
foreach point $sram_taps {
  lassign [pin_centre $point] point_x point_y
  set sram_tap [clock_net clknet_tap_sram]
  clock_buffer clkbuf_tap_sram BUFx16f_ASAP7_75t_L [expr {$point_x + 2.0}] $point_y [$point getNet] $sram_tap
  set end [build_feed $sram_tap $point_x $point_y $x $y]
  dict set chains clkbuf_sram_root [list [$end getName] 0]
  set_level $sram_branch 0
  estimate_parasitics -placement
  set sram_mean [branch_mean $sram_branch]
  set target [expr {[mean [arrivals $tile_pins]] + $tile_insertion}]
  set late [expr {$sram_mean + $sram_clock_lead - $target}]
  puts [format "clock: SRAM pins %.1f ps fed from %s, %.1f ps behind the target less the lead" $sram_mean \
    [[$point getInst] getName] $late]
  if {$late <= 0.5 * $clock_delay_unit || $point eq [lindex $sram_taps end]} {
    break
  }
  [$sram_root findITerm A] disconnect
  prune_feeds
}
if {$late > 0.5 * $clock_delay_unit} {
  insert_tile_delay [expr {int(ceil($late / $clock_delay_unit))}]
}
estimate_parasitics -placement
set tile_mean [mean [arrivals $tile_pins]]
set target [expr {$tile_mean + $tile_insertion}]

lassign [plan_taps] plan late
puts [format "clock: %d tile delay buffers, tile pins %.1f ps, target %.1f ps, latest branch %.1f ps behind" \
  $tile_delays $tile_mean $target $late]
build_plan $plan

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------

# Each branch's chain grows or shrinks by its error against the target.
# A branch still late with no chain is fed again from an earlier point,
# with the feed model shifted by what its first feed missed.
set late [level_passes 8]
if {$late > 0} {
  estimate_parasitics -placement
  set target [expr {[mean [arrivals $tile_pins]] + $tile_insertion}]
  set retap {}
  foreach entry $plan {
    set branch [dict get $entry branch]
    lassign [dict get $chains [dict get $branch name]] base level
    set error [expr {[branch_mean $branch] - $target}]
    if {$level == 0 && $error > 0.7 * $clock_delay_unit} {
      set miss [expr {[arrival [dict get $branch input]] - [dict get $entry reach]}]
      dict set entry needed [expr {[dict get $entry needed] - $miss - 10.0}]
      lappend retap $entry
    }
  }
  foreach entry $retap {
    set branch [dict get $entry branch]
    [dict get $branch input] disconnect
  }
  prune_feeds
  set entries {}
  foreach entry $retap {
    lassign [plan_branch [dict get $entry branch] [dict get $entry needed]] point reach late_one
    dict set entry point $point
    dict set entry reach $reach
    lappend entries $entry
    puts [format "clock: %-60s fed again from %s" [dict get $entry branch name] [lindex $point 0]]
  }
  build_plan $entries
  set late [level_passes 8]
}
if {$late > 0} {
  insert_tile_delay [expr {int(ceil($late / $clock_delay_unit))}]
  set late [level_passes 8]
}
prune_feeds

# --------------------------------------------------------------------------
# H-tree loads
# --------------------------------------------------------------------------

# A tap loads the H-tree net that it hangs on, and an uneven load skews the
# tile pins. Every net of one level gets as many tap inputs as the most
# loaded one, the missing ones as buffers that drive nothing.
set level_nets [list [[$htree_tap findITerm Y] getNet]]
set dummies 0
while {[llength $level_nets] > 0} {
  set counts {}
  set most 0
  foreach net $level_nets {
    set taps 0
    foreach iterm [net_loads $net] {
      if {[string match clkbuf_tap_* [[$iterm getInst] getName]]} {
        incr taps
      }
    }
    lappend counts $taps
    set most [expr {max($most, $taps)}]
  }
  set next {}
  foreach net $level_nets taps $counts {
    set children {}
    foreach iterm [net_loads $net] {
      if {[regexp {^clkbuf_htree_[0-9]+$} [[$iterm getInst] getName]]} {
        lappend children $iterm
      }
    }
    lassign [pin_centre [lindex $children 0]] x y
    for {set index $taps} {$index < $most} {incr index} {
      set cell [$db findMaster BUFx4_ASAP7_75t_L]
      set inst [odb::dbInst_create $block $cell clkload_tap_[incr dummies]]
      lassign [clear_point [expr {$x + 2.0}] $y 0] dummy_x dummy_y
      $inst setLocation [expr {round($dummy_x * $dbu) - [$cell getWidth] / 2}] \
                        [expr {round($dummy_y * $dbu) - [$cell getHeight] / 2}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
    foreach iterm $children {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {![string match clknet_tile_* [$output getName]]} {
        lappend next $output
      }
    }
  }
  set level_nets $next
}
puts "clock: $dummies dummy tap loads on the H-tree"

set late [level_passes 4]


# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

set register_pins {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
      lappend register_pins $iterm
    }
  }
}
array set by_region {}
set all {}
foreach iterm $register_pins {
  set pin [get_pins [pin_name $iterm]]
  if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
    continue
  }
  lassign [pin_centre $iterm] x y
  set value [get_property $pin arrival_max_rise]
  lappend by_region([region_of $x $y]) $value
  lappend all $value
}
foreach branch $branches {
  set values [arrivals [dict get $branch registers]]
  lassign [dict get $chains [dict get $branch name]] base level
  puts [format "clock branch: %-50s %5d pins mean %6.1f min %6.1f max %6.1f level %d" [dict get $branch name] \
    [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $level]
}
set tile_values [arrivals $tile_pins]
set sram_values [arrivals $sram_pins]
puts [format "clock final: tile pins mean %.1f spread %.1f ps" [mean $tile_values] \
  [expr {[tcl::mathfunc::max {*}$tile_values] - [tcl::mathfunc::min {*}$tile_values]}]]
puts [format "clock final: SRAM pins mean %.1f spread %.1f ps" [mean $sram_values] \
  [expr {[tcl::mathfunc::max {*}$sram_values] - [tcl::mathfunc::min {*}$sram_values]}]]
foreach region [lsort [array names by_region]] {
  set values $by_region($region)
  puts [format "clock final: %-8s %5d pins mean %.1f min %.1f max %.1f ps" $region \
    [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "clock final: registers mean %.1f ps, target %.1f ps, SRAM lead %.1f ps, %d tile delay buffers" \
  [mean $all] [expr {[mean $tile_values] + $tile_insertion}] [expr {[mean $all] - [mean $sram_values]}] $tile_delays]
check_placement

# Buffers added here need their supply pins joined to the grid.
global_connect

write_db $::env(OUT)
