# ==========================================================================
# clock_anatomy.tcl  Top clock tree by part, scan link classes
# ==========================================================================

# --------------------------------------------------------------------------
# Parts of the tree
# --------------------------------------------------------------------------

# Clock cells are told apart by instance name, first match wins, and ICGs
# by their master. A cell that matches no pattern is counted as other and
# named in the report, so a renamed tree shows up there and not as a gap.
set part_patterns {
  root          {^clkroot$}
  trunk         {^clkbuf_trunk_[0-9]+$}
  feed          {^clkbuf_feed_[0-9]+(_[0-9]+)?$}
  shared_delay  {^clkbuf_delay_[0-9]+$ ^clkbuf_root_delay_[0-9]+$}
  tap           {^clkbuf_registers$ ^clkbuf_sram_tap$ ^clkbuf_tap_}
  htree_centre  {^clkbuf_htree_centre$}
  htree         {^clkbuf_htree_[0-9]+$}
  sram_root     {^clkbuf_sram_root$}
  sram_node     {^clkbuf_sram_node_[0-9]+$}
  sram_leaf     {^clkbuf_sram_[0-9]+$}
  branch_delay  {^clkbuf_branch_delay_[0-9]+$ ^clkbuf_chain_}
  region        {^clkbuf_free_[a-z]+(_[0-9]+)?$ ^clkbuf_u_}
  channel       {^clkbuf_channel_[0-9]+$ ^clkbuf_channel_row_}
  leaf          {^clkbuf_leaf_}
  builder       {^clkbuf_[0-9]+_ ^clkbuf_regs_ ^wire[0-9]+$ ^max_length[0-9]+$}
  builder_delay {^delaybuf_}
  dummy_load    {^clkload[0-9]+$ ^clkload_tap_[0-9]+$}
  skew          {^clkbuf_skew_}
  sink_buffer   {^sink_buffer_[0-9]+$}
}

set part_labels {
  root          "clk root buffer"
  trunk         "trunk"
  feed          "feed repeaters"
  shared_delay  "shared delay"
  tap           "taps"
  htree_centre  "H-tree centre"
  htree         "H-tree"
  sram_root     "SRAM root"
  sram_node     "SRAM nodes"
  sram_leaf     "SRAM leaf buffers"
  branch_delay  "branch delays"
  region        "region buffers"
  channel       "channel buffers"
  leaf          "leaf buffers"
  builder       "builder buffers"
  builder_delay "builder delay buffers"
  dummy_load    "builder dummy loads"
  skew          "useful skew buffers"
  sink_buffer   "far sink buffers"
  icg           "clock gates (ICG)"
  other         "other"
}

set sink_masters {lu_tile tile fakeram7_256x256 sram}
set hold_pattern {^(hold|hold_port_|eco_hold_|eco_sram_hold_|route_hold_|clean_hold_)[0-9]+$}

# --------------------------------------------------------------------------
# Libraries, database, constraints and parasitics
# --------------------------------------------------------------------------

source flow/lib/corners.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc routed {} {
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Placement parasitics skip ideal clock nets, so the clocks are propagated
# ahead of the estimate.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set spef [file rootname $::env(DB_IN)].spef
if {[file exists $spef]} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics "SPEF [file tail $spef]"
} elseif {[routed]} {
  error "clock anatomy: $::env(DB_IN) is routed and has no $spef beside it"
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# --------------------------------------------------------------------------
# Tree walk
# --------------------------------------------------------------------------

proc part_of {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return icg
  }
  set name [$inst getName]
  foreach {part patterns} $::part_patterns {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        return $part
      }
    }
  }
  return other
}

# Input and output of a clock cell: CLK and GCLK of a gate, or the pins
# of a cell with one signal input and one signal output. Empty for a sink.
proc cell_pins {inst} {
  set gate [$inst findITerm GCLK]
  if {$gate ne "NULL"} {
    return [list [$inst findITerm CLK] $gate]
  }
  set inputs  {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [list {*}$inputs {*}$outputs]
  }
  return {}
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "clock anatomy: no pin $name in the timing graph"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock anatomy: $name has no clock arrival ($value)"
  }
  return $value
}

# Every cell reached from a clock port, with its driving cell, and every
# sink with the cell that drives its clock net.
array set part   {}
array set parent {}
array set clock  {}
array set input  {}
array set output {}
array set children {}
set cells {}
set sinks {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock anatomy: no net on clock port $port"
  }
  set queue [list [list [$bterm getNet] ""]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set name   [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $sink_masters $master]} {
        lappend sinks [list [pin_name $iterm] [dict get $sink_masters $master] $driver $port]
        continue
      }
      set pins [cell_pins $inst]
      if {[llength $pins] == 0} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend sinks [list [pin_name $iterm] register $driver $port]
        } else {
          lappend sinks [list [pin_name $iterm] other $driver $port]
        }
        continue
      }
      if {[info exists part($name)]} {
        error "clock anatomy: $name is reached twice, the clock network is not a tree"
      }
      set part($name)   [part_of $inst]
      set parent($name) $driver
      set clock($name)  $port
      set input($name)  [pin_name $iterm]
      set output($name) [pin_name [lindex $pins 1]]
      set children($name) {}
      if {$driver ne ""} {
        lappend children($driver) $name
      }
      lappend cells $name
      if {[[lindex $pins 1] getNet] ne "NULL"} {
        lappend queue [list [[lindex $pins 1] getNet] $name]
      }
    }
  }
}

# Sink kinds below every cell, which give the side of a tap or delay
array set below {}
foreach sink $sinks {
  lassign $sink pin kind driver port
  while {$driver ne ""} {
    dict set below($driver) $kind 1
    set driver $parent($driver)
  }
}

proc side_of {name} {
  if {![info exists ::below($name)]} {
    return none
  }
  if {[string match clkbuf_delay_* $name]} {
    return tile
  }
  set kinds [lsort [dict keys $::below($name)]]
  switch -- $kinds {
    tile     { return tile }
    sram     { return SRAM }
    register { return register }
    default  { return common }
  }
}

proc path_of {name} {
  set path {}
  while {$name ne ""} {
    set path [linsert $path 0 $name]
    set name $::parent($name)
  }
  return $path
}

proc cells_of {wanted {port clk}} {
  set found {}
  foreach name $::cells {
    if {$::part($name) eq $wanted && $::clock($name) eq $port} {
      lappend found $name
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc stats {values} {
  if {[llength $values] == 0} {
    return [list 0 - - -]
  }
  return [list [llength $values] [format %.1f [mean $values]] \
    [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]]]
}

proc required {names what} {
  if {[llength $names] == 0} {
    error "clock anatomy: no $what on clk in $::env(DB_IN)"
  }
  return $names
}

# --------------------------------------------------------------------------
# Sinks and their subtrees
# --------------------------------------------------------------------------

# Each register's root is the nearest region buffer or clock gate above
# it, and its gate the nearest clock gate, or free.
array set reg_arrival {}
array set reg_leaf    {}
array set reg_root    {}
array set reg_gate    {}
array set reg_clock   {}
set tile_values {}
set sram_values {}
set other_sinks {}
foreach sink $sinks {
  lassign $sink pin kind driver port
  switch -- $kind {
    tile  { lappend tile_values [arrival $pin]; continue }
    sram  { lappend sram_values [arrival $pin]; continue }
    other { lappend other_sinks $pin; continue }
  }
  set name [file dirname $pin]
  set reg_arrival($name) [arrival $pin]
  set reg_leaf($name)    $driver
  set reg_clock($name)   $port
  set reg_root($name)    "$port, no root"
  set reg_gate($name)    free
  set above $driver
  while {$above ne ""} {
    if {$reg_root($name) eq "$port, no root" && $part($above) in {region icg}} {
      set reg_root($name) $above
    }
    if {$part($above) eq "icg"} {
      set reg_gate($name) $above
      break
    }
    set above $parent($above)
  }
}
set clk_registers {}
foreach name [array names reg_clock] {
  if {$reg_clock($name) eq "clk"} {
    lappend clk_registers $name
  }
}
required $tile_values "tile clock pins"
required $sram_values "SRAM clock pins"
required $clk_registers "registers"
set register_mean [mean [lmap name $clk_registers {set reg_arrival($name)}]]

# --------------------------------------------------------------------------
# Arrivals by part
# --------------------------------------------------------------------------

set lines {}
proc out {args} {
  lappend ::lines [join $args]
}
proc title {text} {
  out ""
  out [string repeat - 74]
  out $text
  out [string repeat - 74]
}
set row "%-34s %6s %9s %9s %9s %9s"

title "Arrivals, max rise at $corners (ps)"
out [format $row part cells in_mean out_mean out_min out_max]
proc cell_row {label names} {
  set ins  [lmap name $names {arrival $::input($name)}]
  set outs [lmap name $names {arrival $::output($name)}]
  lassign [stats $outs] count average low high
  out [format $::row $label $count [lindex [stats $ins] 1] $average $low $high]
}

# Root and trunk, in path order
set root [required [cells_of root] "root buffer (part root)"]
cell_row $root $root
set trunk [required [cells_of trunk] "trunk buffer (part trunk)"]
foreach name [lsort -dictionary $trunk] {
  cell_row $name [list $name]
}
foreach name [lsort -dictionary [cells_of feed]] {
  cell_row "$name ([side_of $name])" [list $name]
}

# Shared delay chains, by the side they feed
array set side_delay {}
set delay_rows {}
foreach name [cells_of shared_delay] {
  if {$part($parent($name)) eq "shared_delay"} {
    continue
  }
  set chain [list $name]
  while {[llength $children([lindex $chain end])] == 1 \
      && $part([lindex $children([lindex $chain end]) 0]) eq "shared_delay"} {
    lappend chain [lindex $children([lindex $chain end]) 0]
  }
  set side  [side_of [lindex $chain end]]

  # The chain ahead of the H-tree's centre delays the tile pins, even where
  # register branches are fed from the H-tree below it.
  if {"clkbuf_htree_centre" in $children([lindex $chain end])} {
    set side tile
  }
  set start [arrival $input($name)]
  set end   [arrival $output([lindex $chain end])]
  lappend delay_rows [format "%-34s %6d %9.1f %9.1f %9.1f" "shared delay, $side side" [llength $chain] \
    $start $end [expr {$end - $start}]]
  lappend side_delay($side) [llength $chain] [expr {$end - $start}]
}

foreach name [lsort [required [cells_of tap] "tap buffer (part tap)"]] {
  cell_row "$name ([side_of $name] tap)" [list $name]
}

# H-tree by level below its centre
set centre [required [cells_of htree_centre] "H-tree centre (part htree_centre)"]
cell_row "H-tree centre $centre" $centre
array set levels {}
foreach name [cells_of htree] {
  set level 0
  foreach above [path_of $name] {
    if {$part($above) eq "htree"} {
      incr level
    }
  }
  lappend levels($level) $name
}
foreach level [lsort -integer [array names levels]] {
  cell_row "H-tree level $level" $levels($level)
}
lassign [stats $tile_values] count average low high
out [format $row "tile clk pins" $count "" $average $low $high]

# SRAM branch
foreach wanted {sram_root sram_node sram_leaf} {
  cell_row [dict get $part_labels $wanted] [required [cells_of $wanted] [dict get $part_labels $wanted]]
}
lassign [stats $sram_values] count average low high
out [format $row "SRAM clk pins" $count "" $average $low $high]

# Register side
foreach wanted {region channel leaf branch_delay builder builder_delay skew sink_buffer} {
  set names [cells_of $wanted]
  if {[llength $names] > 0} {
    cell_row [dict get $part_labels $wanted] $names
  }
}
cell_row "clock gates (ICG)" [required [cells_of icg] "clock gate"]
lassign [stats [lmap name $clk_registers {set reg_arrival($name)}]] count average low high
out [format $row "registers of clk" $count "" $average $low $high]
set channel_registers {}
foreach name $clk_registers {
  if {$part($reg_leaf($name)) eq "channel"} {
    lappend channel_registers $reg_arrival($name)
  }
}
if {[llength $channel_registers] > 0} {
  lassign [stats $channel_registers] count average low high
  out [format $row "registers on channel buffers" $count "" $average $low $high]
}

out ""
out [format "%-34s %6s %9s %9s %9s" "delay chain" stages input output added]
foreach line $delay_rows {
  out $line
}

# Summary figures
set tile_delay  0.0
set tile_stages 0
if {[info exists side_delay(tile)]} {
  foreach {stages delay} $side_delay(tile) {
    incr tile_stages $stages
    set tile_delay [expr {$tile_delay + $delay}]
  }
}
set tile_mean [mean $tile_values]
out ""
foreach {key value} [list \
  register_mean_ps        [format %.1f $register_mean] \
  tile_pin_mean_ps        [format %.1f $tile_mean] \
  tile_side_delay_stages  $tile_stages \
  tile_side_delay_ps      [format %.1f $tile_delay] \
  htree_own_arrival_ps    [format %.1f [expr {$tile_mean - $tile_delay}]] \
  sram_pin_mean_ps        [format %.1f [mean $sram_values]] \
  sram_lead_ps            [format %.1f [expr {$register_mean - [mean $sram_values]}]]] {
  out [format "%-24s %s" $key $value]
}

# --------------------------------------------------------------------------
# Subtrees
# --------------------------------------------------------------------------

array set root_values {}
array set gate_values {}
foreach name $clk_registers {
  lappend root_values($reg_root($name)) $reg_arrival($name)
  lappend gate_values($reg_gate($name)) $reg_arrival($name)
}
proc root_delays {name} {
  set count 0
  set above $::parent($name)
  while {$above ne "" && $::part($above) in {branch_delay skew}} {
    incr count
    set above $::parent($above)
  }
  return $count
}

title "Subtrees of clk by root (region buffer or clock gate), max rise (ps)"
set row_root "%-64s %6s %8s %8s %6s %8s %8s %8s"
out [format $row_root root delays input output regs mean min max]
foreach key [lsort -dictionary [array names root_values]] {
  lassign [stats $root_values($key)] count average low high
  if {[info exists part($key)]} {
    set label [expr {$part($key) eq "icg" ? "gate [plain $key]" : "region [plain $key]"}]
    out [format $row_root $label [root_delays $key] [format %.1f [arrival $input($key)]] \
      [format %.1f [arrival $output($key)]] $count $average $low $high]
  } else {
    out [format $row_root $key - - - $count $average $low $high]
  }
}

title "Clock gates of clk, every register below each (ps)"
set row_gate "%-64s %7s %6s %8s %8s %8s"
out [format $row_gate gate regions regs mean min max]
foreach key [lsort -dictionary [array names gate_values]] {
  set regions 0
  foreach name [cells_of region] {
    foreach above [path_of $name] {
      if {$above eq $key} {
        incr regions
      }
    }
  }
  out [format $row_gate [plain $key] $regions {*}[stats $gate_values($key)]]
}

# --------------------------------------------------------------------------
# Buffers and delay cells by kind
# --------------------------------------------------------------------------

# Optional instance power table (instance, cell, internal, switching,
# leakage, total in W, tab separated), as a power run writes it.
array set power {}
set with_power [info exists ::env(POWER)]
if {$with_power} {
  set handle [open $::env(POWER)]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    set power([lindex $fields 0]) [lindex $fields end]
  }
  close $handle
}

array set kind_count {}
array set kind_area  {}
array set kind_power {}
set kind_order {}
set unknown {}
foreach name $cells {
  set inst  [$block findInst $name]
  set area  [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  set label [dict get $part_labels $part($name)]
  if {$part($name) in {shared_delay tap feed}} {
    set label "$label, [side_of $name] side"
  }
  if {$clock($name) ne "clk"} {
    set label "$clock($name): $label"
  }
  if {$part($name) eq "other"} {
    lappend unknown $name
  }
  if {![info exists kind_count($label)]} {
    set kind_count($label) 0
    set kind_area($label)  0.0
    set kind_power($label) 0.0
    lappend kind_order [list [expr {$clock($name) ne "clk"}] \
      [lsearch [dict keys $part_labels] $part($name)] $label]
  }
  incr kind_count($label)
  set kind_area($label) [expr {$kind_area($label) + $area}]
  if {$with_power} {
    if {![info exists power([plain $name])]} {
      error "clock anatomy: $name is missing from $::env(POWER)"
    }
    set kind_power($label) [expr {$kind_power($label) + $power([plain $name])}]
  }
}
if {![info exists kind_count(other)]} {
  set kind_count(other) 0
  set kind_area(other)  0.0
  set kind_power(other) 0.0
  lappend kind_order [list 0 [lsearch [dict keys $part_labels] other] other]
}

proc compare_kinds {one other} {
  foreach index {0 1} {
    set step [expr {[lindex $one $index] - [lindex $other $index]}]
    if {$step != 0} {
      return $step
    }
  }
  return [string compare [lindex $one 2] [lindex $other 2]]
}

proc milliwatts {watts} {
  if {!$::with_power} {
    return ""
  }
  return [format %.3f [expr {$watts * 1e3}]]
}

title "Clock buffers and delay cells by kind"
set row_kind "%-40s %6s %10s %10s"
out [format $row_kind kind cells area_um2 [expr {$with_power ? "power_mW" : ""}]]
set total_count 0
set total_area  0.0
set total_power 0.0
foreach entry [lsort -command compare_kinds $kind_order] {
  set label [lindex $entry 2]
  out [format $row_kind $label $kind_count($label) [format %.2f $kind_area($label)] \
    [milliwatts $kind_power($label)]]
  incr total_count $kind_count($label)
  set total_area  [expr {$total_area + $kind_area($label)}]
  set total_power [expr {$total_power + $kind_power($label)}]
}
out [format $row_kind total $total_count [format %.2f $total_area] [milliwatts $total_power]]
if {[llength $unknown] > 0} {
  out "other cells: [lmap name [lrange [lsort -dictionary $unknown] 0 19] {plain $name}][expr {[llength $unknown] > 20 ? " ..." : ""}]"
}
if {[llength $other_sinks] > 0} {
  out "clock loads that are neither cells nor clock pins: [llength $other_sinks]"
  out "  [lrange [lsort -dictionary $other_sinks] 0 9]"
}

# --------------------------------------------------------------------------
# Register tree depth
# --------------------------------------------------------------------------

array set depths {}
array set path_parts {}
set all_depths {}
foreach name $clk_registers {
  set path [path_of $reg_leaf($name)]
  lappend all_depths [llength $path]
  incr depths([llength $path])
  foreach cell $path {
    incr path_parts($part($cell))
  }
}

title "Register tree depth of clk, cells from the port to a register"
lassign [stats $all_depths] count average
out [format "registers %d, cells min %d mean %s max %d" $count \
  [tcl::mathfunc::min {*}$all_depths] $average [tcl::mathfunc::max {*}$all_depths]]
out [format "%-8s %10s" cells registers]
foreach depth [lsort -integer [array names depths]] {
  out [format "%-8d %10d" $depth $depths($depth)]
}
out ""
out [format "%-40s %10s" "kind on the path" "mean cells"]
foreach key [dict keys $part_labels] {
  if {[info exists path_parts($key)]} {
    out [format "%-40s %10.2f" [dict get $part_labels $key] [expr {$path_parts($key) / double($count)}]]
  }
}

# --------------------------------------------------------------------------
# Scan shift links
# --------------------------------------------------------------------------

# Each link runs from the QN of a chain's flop to the SI of the next, and
# is followed back from SI through single cells, counting the hold cells.
set chains_file build/$block_name/reports/scan_chains.txt
if {[info exists ::env(CHAINS)]} {
  set chains_file $::env(CHAINS)
}
if {![file exists $chains_file]} {
  error "clock anatomy: no scan chain report $chains_file"
}
array set by_name {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    set by_name([plain [$inst getName]]) $inst
  }
}
array set chains {}
set handle [open $chains_file]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s*$} $line -> chain order name]} {
    lappend chains($chain) [list $order $name]
  }
}
close $handle
if {[array size chains] == 0} {
  error "clock anatomy: $chains_file lists no chain"
}

proc link_class {launch capture} {
  if {$::reg_leaf($launch) eq $::reg_leaf($capture)} {
    return "same leaf buffer"
  }
  if {$::reg_root($launch) eq $::reg_root($capture)} {
    return "same region subtree"
  }
  if {$::reg_gate($launch) eq $::reg_gate($capture)} {
    return "same gate or both free"
  }
  return "different gates"
}

# Clock path of the capture flop below the last cell it shares with the
# launch flop, which OCV counts on both sides of a hold check.
proc uncommon {launch capture} {
  set launch_path  [path_of $::reg_leaf($launch)]
  set capture_path [path_of $::reg_leaf($capture)]
  set common ""
  foreach one $launch_path other $capture_path {
    if {$one ne $other} {
      break
    }
    set common $one
  }
  if {$common eq ""} {
    return $::reg_arrival($capture)
  }
  return [expr {$::reg_arrival($capture) - [arrival $::output($common)]}]
}

# A hold cell whose output also feeds anything but the next cell of the
# link is shared with other paths.
proc shared {names} {
  foreach name $names {
    set net [[lindex [cell_pins [$::block findInst $name]] 1] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1 || [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

set classes {"same leaf buffer" "same region subtree" "same gate or both free" "different gates"}
foreach class $classes {
  set links($class)      0
  set held($class)       0
  set held_cells($class) 0
  set skews($class)      {}
  set uncommons($class)  {}
  set held_uncommons($class) {}
}
array set chain_figures {}
set untraced {}
set hold_cells {}
set shared_links 0
set shared_cells 0
foreach chain [lsort -integer [array names chains]] {
  set order [lsort -integer -index 0 $chains($chain)]
  set chain_figures($chain) {0 0 0}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set launch_name  [lindex $order [expr {$index - 1}] 1]
    set capture_name [lindex $order $index 1]
    foreach name [list $launch_name $capture_name] {
      if {![info exists by_name($name)]} {
        error "clock anatomy: scan flop $name of chain $chain is not in the database"
      }
    }
    set launch  [$by_name($launch_name) getName]
    set capture [$by_name($capture_name) getName]
    foreach name [list $launch $capture] {
      if {![info exists reg_leaf($name)]} {
        error "clock anatomy: scan flop $name is on no clock tree"
      }
    }

    # back from SI to the launch flop's QN
    set net   [[$by_name($capture_name) findITerm SI] getNet]
    set found {}
    set ok    0
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[$inst getName] eq $launch} {
        set ok [expr {[[$driver getMTerm] getName] eq "QN"}]
        break
      }
      set pins [cell_pins $inst]
      if {[llength $pins] == 0} {
        break
      }
      if {[regexp $hold_pattern [$inst getName]]} {
        lappend found [$inst getName]
      }
      set net [[lindex $pins 0] getNet]
    }
    if {!$ok} {
      lappend untraced "$launch_name -> $capture_name"
      continue
    }

    set class   [link_class $launch $capture]
    set private [uncommon $launch $capture]
    incr links($class)
    lappend skews($class) [expr {$reg_arrival($capture) - $reg_arrival($launch)}]
    lappend uncommons($class) $private
    lassign $chain_figures($chain) count with held_count
    incr count
    if {[llength $found] > 0} {
      incr held($class)
      incr held_cells($class) [llength $found]
      lappend held_uncommons($class) $private
      lappend hold_cells {*}$found
      incr with
      incr held_count [llength $found]
      if {[shared $found]} {
        incr shared_links
        incr shared_cells [llength $found]
      }
    }
    set chain_figures($chain) [list $count $with $held_count]
  }
}
if {[llength $untraced] > 0} {
  error "clock anatomy: [llength $untraced] scan links do not run from QN to SI through\
    single cells, first [lindex $untraced 0]"
}

title "Scan shift links (QN to SI) by clock class, at $corners (ps)"
out "skew: capture less launch arrival; uncommon: capture arrival below the last shared cell"
set row_link "%-24s %6s %7s %6s %7s %6s %7s %9s %9s"
out [format $row_link class links share held held% cells skew uncommon unc_held]
set total_links 0
foreach class $classes {
  incr total_links $links($class)
}
set sum_links 0
set sum_held  0
set sum_cells 0
foreach class $classes {
  set share [expr {$total_links ? 100.0 * $links($class) / $total_links : 0.0}]
  set ratio [expr {$links($class) ? 100.0 * $held($class) / $links($class) : 0.0}]
  out [format $row_link $class $links($class) [format %.1f%% $share] $held($class) [format %.1f%% $ratio] \
    $held_cells($class) [lindex [stats $skews($class)] 1] [lindex [stats $uncommons($class)] 1] \
    [lindex [stats $held_uncommons($class)] 1]]
  incr sum_links $links($class)
  incr sum_held  $held($class)
  incr sum_cells $held_cells($class)
}
out [format $row_link total $sum_links 100.0% $sum_held \
  [format %.1f%% [expr {$sum_links ? 100.0 * $sum_held / $sum_links : 0.0}]] $sum_cells "" "" ""]
out [format "hold cells on scan links: %d, %d distinct; %d links with %d cells share them with other loads" \
  [llength $hold_cells] [llength [lsort -unique $hold_cells]] $shared_links $shared_cells]
out ""
out [format "%-8s %7s %7s %7s" chain links held cells]
foreach chain [lsort -integer [array names chain_figures]] {
  out [format "%-8s %7d %7d %7d" $chain {*}$chain_figures($chain)]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set handle [open $::env(OUT) w]
puts $handle "# written by flow/lu_engine/clock_anatomy.tcl from [file tail $::env(DB_IN)],\
  corner $corners, $parasitics, SDC read with the tree built"
foreach line $lines {
  puts $handle $line
}
close $handle
puts "clock anatomy: [llength $cells] clock cells, [llength $clk_registers] registers of clk,\
  $sum_links scan links, $sum_cells hold cells on them, in $::env(OUT)"
