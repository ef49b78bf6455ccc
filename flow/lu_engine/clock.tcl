# ==========================================================================
# clock.tcl  lu_engine clock structure, trunk, H-tree and branches
# ==========================================================================

source flow/lib/corners.tcl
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
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    lu_tile          { lappend tiles $inst }
    fakeram7_256x256 { lappend srams $inst }
  }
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

proc arrivals {pins} {
  set values {}
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend values [get_property [get_pins $name] arrival_max_rise]
  }
  return $values
}

# --------------------------------------------------------------------------
# Tile and SRAM clock pins off the net
# --------------------------------------------------------------------------

# The tree builder would put both on one macro tree with the registers'
# gates. The tile pins get the H-tree below and the SRAMs a branch of
# their own, both built once the register tree stands.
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

# The top's registers lie in four regions of very different shape, and one
# tree over all of them left 115 ps between its own leaves. So the free
# registers of each region, and each gate's registers where they spread over
# regions, get a buffer of their own at their centroid, and the tree builder
# then builds one subtree per region and balances them.
proc region_buffers {net prefix} {
  array set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} {
      continue
    }
    lassign [pin_centre $iterm] x y
    lappend members([region_of $x $y]) $iterm
  }
  if {$prefix ne "free" && [array size members] < 2} {
    return
  }
  foreach region [array names members] {
    if {$prefix ne "free" && [llength $members($region)] < $::clock_split_minimum} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $members($region) {
      lassign [pin_centre $iterm] pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set count [llength $members($region)]
    set branch [clock_net clknet_${prefix}_$region]
    foreach iterm $members($region) {
      $iterm disconnect
      $iterm connect $branch
    }
    clock_buffer clkbuf_${prefix}_$region BUFx12f_ASAP7_75t_L \
      [expr {$x / $count}] [expr {$y / $count}] $net $branch
    puts [format "clock: %-40s %-8s %5d registers" $prefix $region $count]
  }
}

set root_net [[$block findBTerm clk] getNet]
set gate_nets {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_nets [[$inst findITerm GCLK] getNet]
  }
}
region_buffers $root_net free

# The channel registers (column broadcast and tile reset) lie one or two
# at each tile, up to 200 um apart, and a tree over them reached 218 ps of
# slew at TT. Each gets a buffer of its own beside it.
set channel_net [$block findNet clknet_free_channels]
if {$channel_net ne "NULL"} {
  set index 0
  foreach iterm [$channel_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set leaf [clock_net clknet_channel_[incr index]]
    $iterm disconnect
    $iterm connect $leaf
    clock_buffer clkbuf_channel_$index BUFx4_ASAP7_75t_L [expr {$x + 2.0}] $y $channel_net $leaf
  }
  puts "clock: $index channel registers with a buffer each"
}

foreach net $gate_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      region_buffers $net [string map {. _ [ _ ] _ \\ {}} [[$iterm getInst] getName]]
    }
  }
}

# --------------------------------------------------------------------------
# Register tree
# --------------------------------------------------------------------------

# Every top register sits behind at most one clock gate, so the builder's
# latency balancing evens the gated branches against the free ones, and
# the branch delays below take out what it leaves.
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}]
clock_tree_synthesis \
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

# The register tree's root is moved behind a root buffer at the clk pin,
# which also feeds the trunk to the array centre and the SRAM branch.
# The builder drove its root from the pin through wire buffers placed by
# the pin. Those come out, since the root is now fed from the array centre.
set port_net [[$block findBTerm clk] getNet]
set entry_net $port_net
set wire_buffers {}
while {1} {
  set loads [net_loads $entry_net]
  if {[llength $loads] != 1} {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if {![regexp {^(wire|max_length)[0-9]+$} [$inst getName]]} {
    break
  }
  lappend wire_buffers $inst
  set entry_net [[$inst findITerm Y] getNet]
}
set register_entry [net_loads $entry_net]
foreach iterm $register_entry {
  $iterm disconnect
}
foreach inst $wire_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "clock: [llength $wire_buffers] wire buffers removed from the register tree's root"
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
clock_buffer clkbuf_htree_centre BUFx16f_ASAP7_75t_L $centre_x $centre_y $source $centre_net
set trunk_end $source

# --------------------------------------------------------------------------
# Register tree tap
# --------------------------------------------------------------------------

# The register tree hangs on the trunk's end too, so that the trunk is
# common to the tiles' and the registers' clocks and no OCV counts on it.
set register_net [clock_net clk_registers]
foreach iterm $register_entry {
  $iterm connect $register_net
}
set register_tap [clock_buffer clkbuf_registers BUFx16f_ASAP7_75t_L $centre_x [expr {$channel_y - 3.0}] \
  $trunk_end $register_net]

# --------------------------------------------------------------------------
# SRAM branch
# --------------------------------------------------------------------------

# Each SRAM pin is driven by a buffer of its own at the foot of its pin
# channel, and those buffers hang on a binary tree under the north band,
# fed from the trunk's end. The long wire up the channel is then driven
# from its feeding end and loads no register net.
set sram_leaves {}
foreach pin $sram_pins {
  lassign [pin_centre $pin] x y
  set sram_box [[$pin getInst] getBBox]
  set foot_y [expr {[$sram_box yMin] / double($dbu) - 3.0}]
  set leaf_net [clock_net clknet_sram_[[$pin getInst] getName]]
  $pin connect $leaf_net
  lappend sram_leaves [list [expr {$x - 4.0}] $foot_y $leaf_net]
}
proc sram_tree {points} {
  if {[llength $points] == 1} {
    lassign [lindex $points 0] x y net
    set feed [clock_net clknet_sram_feed_[incr ::sram_count]]
    clock_buffer clkbuf_sram_$::sram_count BUFx12f_ASAP7_75t_L $x $y $feed $net
    return [list $x $y $feed]
  }
  set sorted [lsort -real -index 0 $points]
  set half   [expr {[llength $sorted] / 2}]
  set low    [sram_tree [lrange $sorted 0 [expr {$half - 1}]]]
  set high   [sram_tree [lrange $sorted $half end]]
  set x [expr {([lindex $low 0] + [lindex $high 0]) / 2.0}]
  set y [expr {[lindex $low 1] - 6.0}]
  set net [clock_net clknet_sram_node_[incr ::sram_count]]
  foreach child [list $low $high] {
    lassign $child child_x child_y child_net
    clock_buffer clkbuf_sram_node_[incr ::sram_count] BUFx12f_ASAP7_75t_L $x $y $net $child_net
  }
  return [list $x $y $net]
}
set sram_count 0
lassign [sram_tree $sram_leaves] sram_x sram_y sram_root_net
set sram_feed [clock_net clknet_sram_feed]
clock_buffer clkbuf_sram_tap BUFx16f_ASAP7_75t_L $centre_x [expr {$channel_y + 3.0}] $trunk_end $sram_feed
set sram_root [clock_buffer clkbuf_sram_root BUFx16f_ASAP7_75t_L $sram_x $sram_y $sram_feed $sram_root_net]

# --------------------------------------------------------------------------
# Balance
# --------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement

# Registers of clk, by region
set register_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend register_pins $iterm
    }
  }
}

proc report_structure {label} {
  global tile_pins sram_pins register_pins tile_insertion
  set tile_values [arrivals $tile_pins]
  set tile_mean   [mean $tile_values]
  puts [format "clock %s: tile pins mean %.1f spread %.1f ps" $label $tile_mean \
    [expr {[tcl::mathfunc::max {*}$tile_values] - [tcl::mathfunc::min {*}$tile_values]}]]
  set sram_values [arrivals $sram_pins]
  puts [format "clock %s: SRAM pins mean %.1f spread %.1f ps" $label [mean $sram_values] \
    [expr {[tcl::mathfunc::max {*}$sram_values] - [tcl::mathfunc::min {*}$sram_values]}]]
  array set by_region {}
  set all {}
  foreach iterm $register_pins {
    set name "[[$iterm getInst] getName]/CLK"
    set pin [get_pins $name]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
      continue
    }
    lassign [pin_centre $iterm] x y
    set value [get_property $pin arrival_max_rise]
    lappend by_region([region_of $x $y]) $value
    lappend all $value
  }
  foreach region [lsort [array names by_region]] {
    set values $by_region($region)
    puts [format "clock %s: %-8s %5d pins mean %.1f min %.1f max %.1f ps" $label $region \
      [llength $values] [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [list $tile_mean [mean $all] [mean $sram_values]]
}

# The tile's own insertion, from its view: the middle of its earliest and
# latest register, because the top's registers meet the whole tile.
set view [dict get [lindex $macros 0] lib_SS]
set handle [open $view]
set text [read $handle]
close $handle
set paths {}
foreach kind {min max} {
  set pattern [string map [list KIND $kind] \
    {pin\("?clk"?\)\s*\{.*?KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    error "clock: $view gives no ${kind}_clock_tree_path for clk"
  }
  lappend paths $value
}
set tile_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
puts [format "clock: tile insertion %.1f ps at SS" $tile_insertion]

lassign [report_structure built] tile_mean register_mean sram_mean
set target [expr {$tile_mean + $tile_insertion}]
puts [format "clock: register target %.1f ps, mean %.1f ps" $target $register_mean]

# --------------------------------------------------------------------------
# Gated and free branches evened
# --------------------------------------------------------------------------

# The builder's latency balancing left the means of the gate subtrees and
# region branches about 120 ps apart. Each branch root (a clock gate, or a
# region buffer) that is early gets delay buffers in series at its input,
# shared by every register below it, up to the latest branch's mean.
proc branch_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[string match ICG* [[$driver getMaster] getName]] || [regexp {^clkbuf_(free|u)_} $name]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc branch_means {} {
  array set sums {}
  array set counts {}
  foreach iterm $::register_pins {
    set pin [get_pins "[[$iterm getInst] getName]/CLK"]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} {
      continue
    }
    set root [branch_root $iterm]
    if {$root eq ""} {
      continue
    }
    set key [$root getName]
    set sums($key) [expr {[info exists sums($key)] ? $sums($key) : 0.0}]
    set sums($key) [expr {$sums($key) + [get_property $pin arrival_max_rise]}]
    incr counts($key)
  }
  set means {}
  foreach key [array names sums] {
    dict set means $key [expr {$sums($key) / $counts($key)}]
  }
  return $means
}

proc root_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc delay_branch {key count} {
  set inst [$::block findInst $key]
  set box  [$inst getBBox]
  set dbu  [$::block getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set input  [root_input $inst]
    set source [$input getNet]
    set net    [clock_net clknet_branch_delay_[incr ::branch_delays]]
    $input disconnect
    $input connect $net
    clock_buffer clkbuf_branch_delay_$::branch_delays BUFx4_ASAP7_75t_L \
      [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu)}] $source $net
  }
}

# One buffer on every early branch first, which measures what a buffer
# adds there, then the rest, against the latest branch of the first count.
set branch_delays 0
estimate_parasitics -placement
set before [branch_means]
set latest [tcl::mathfunc::max {*}[dict values $before]]
foreach key [dict keys $before] {
  if {$latest - [dict get $before $key] > $clock_delay_unit / 2.0} {
    delay_branch $key 1
  }
}
estimate_parasitics -placement
set after [branch_means]
foreach key [dict keys $before] {
  set step [expr {[dict get $after $key] - [dict get $before $key]}]
  if {$step < 1.0} {
    continue
  }
  delay_branch $key [expr {round(($latest - [dict get $after $key]) / $step)}]
}
puts [format "clock: latest branch %.1f ps, %d delay buffers on the branches" $latest $branch_delays]
estimate_parasitics -placement
lassign [report_structure branches] tile_mean register_mean sram_mean
set target [expr {$tile_mean + $tile_insertion}]

# Shared delay right after the trunk's end, on whichever side is early,
# one buffer at a time while the next one brings the means closer.
proc insert_delay {tap index} {
  set input [[$tap findITerm A] getNet]
  set box   [$tap getBBox]
  set dbu   [$::block getDbUnitsPerMicron]
  set net   [clock_net clknet_delay_$index]
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  set delay [clock_buffer clkbuf_delay_$index BUFx4_ASAP7_75t_L \
    [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu)}] $input $net]
  return [list $delay $net $input]
}

proc remove_delay {tap inserted} {
  lassign $inserted delay net input
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $input
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}

set delay_index 0
set htree_tap [$block findInst clkbuf_htree_centre]

# Most of the gap in one step, the rest one buffer at a time below
set tap [expr {$register_mean < $target ? $register_tap : $htree_tap}]
set batch [expr {min($clock_delay_limit, int(abs($register_mean - $target) / $clock_delay_unit) - 1)}]
for {set index 0} {$index < $batch} {incr index} {
  insert_delay $tap [incr delay_index]
}
estimate_parasitics -placement
lassign [report_structure "delay $delay_index"] tile_mean register_mean sram_mean
set target [expr {$tile_mean + $tile_insertion}]

while {$delay_index < $clock_delay_limit} {
  set tap [expr {$register_mean < $target ? $register_tap : $htree_tap}]
  set before [expr {abs($register_mean - $target)}]
  set inserted [insert_delay $tap [incr delay_index]]
  estimate_parasitics -placement
  lassign [report_structure "delay $delay_index"] tile_mean register_mean sram_mean
  set target [expr {$tile_mean + $tile_insertion}]
  if {abs($register_mean - $target) >= $before} {
    remove_delay $tap $inserted
    estimate_parasitics -placement
    lassign [report_structure "delay $delay_index removed"] tile_mean register_mean sram_mean
    break
  }
}

# The SRAMs lead the registers by a designed margin, which the read paths
# and the hold of the SRAM inputs share.
set sram_tap [$block findInst clkbuf_sram_tap]
set batch [expr {int(($register_mean - $sram_clock_lead - $sram_mean) / $clock_delay_unit) - 1}]
for {set index 0} {$index < $batch} {incr index} {
  insert_delay $sram_tap [incr delay_index]
}
estimate_parasitics -placement
lassign [report_structure "SRAM delay $delay_index"] tile_mean register_mean sram_mean
while {$delay_index < 3 * $clock_delay_limit && $sram_mean < $register_mean - $sram_clock_lead} {
  set before [expr {abs($register_mean - $sram_clock_lead - $sram_mean)}]
  set inserted [insert_delay $sram_tap [incr delay_index]]
  estimate_parasitics -placement
  lassign [report_structure "SRAM delay $delay_index"] tile_mean register_mean sram_mean
  if {abs($register_mean - $sram_clock_lead - $sram_mean) >= $before} {
    remove_delay $sram_tap $inserted
    estimate_parasitics -placement
    lassign [report_structure "SRAM delay $delay_index removed"] tile_mean register_mean sram_mean
    break
  }
}

detailed_placement
estimate_parasitics -placement
report_structure final
check_placement

# Buffers added here need their supply pins joined to the grid.
global_connect

write_db $::env(OUT)
