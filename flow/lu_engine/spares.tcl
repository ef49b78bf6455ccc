# ==========================================================================
# spares.tcl  lu_engine spare cell groups
# ==========================================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Group mix
# --------------------------------------------------------------------------

# Kind, master and count a group. The mix is derived in the specification
# (section 6.5) from three typical late changes of the control logic.
set core_mix {
  sdf    SDFHx1      4
  nand2  NAND2xp5    2
  nor2   NOR2xp33    3
  inv    INVx1       4
  xor2   XOR2xp5     2
  aoi21  AOI21xp5    1
  oai21  OAI21xp5    1
  ao22   AO22x1      2
  buf2   BUFx2       1
  buf4   BUFx4       1
  hb1    HB1xp67     2
  hb4    HB4xp67     1
  tielo  TIELOx1     1
}

# West strip groups add flops of the synchroniser's kind, off the chains.
set west_mix {
  clr    DFFASRHQNx1 2
  tiehi  TIEHIx1     1
}

set spare_radius   24.0
set ring_radius    60.0
set band_pitch     32.0
set crossing_count 4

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

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [$::block getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc centre {inst} {
  lassign [box_um $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set array_west  1e9
set array_east  0
set array_south 1e9
set array_north 0
set tile_columns {}
set tile_rows {}
foreach tile $tiles {
  lassign [box_um $tile] x0 y0 x1 y1
  set array_west  [expr {min($array_west, $x0)}]
  set array_east  [expr {max($array_east, $x1)}]
  set array_south [expr {min($array_south, $y0)}]
  set array_north [expr {max($array_north, $y1)}]
  dict set tile_columns [format %.3f $x0] $x1
  dict set tile_rows [format %.3f $y0] $y1
}
set sram_south 1e9
foreach sram $srams {
  set sram_south [expr {min($sram_south, [lindex [box_um $sram] 1])}]
}
set core [$block getCoreArea]
set core_west  [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

proc region_of {x y} {
  if {$y > $::array_north} { return north }
  if {$y < $::array_south} { return south }
  if {$x < $::array_west}  { return west }
  return channels
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDFH* $master] || [string match DFF* $master]}]
}

# --------------------------------------------------------------------------
# Control registers
# --------------------------------------------------------------------------

# The sequencer holds the status registers. Each of these registers must
# lie within about 30 um of a group, so the groups are first chosen to
# cover them within spare_radius, which leaves room for the group's own
# extent.
set ring_net [[$block findBTerm ring_clk] getNet]
set control {}
set ring_registers {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(u_sequencer|u_ring|u_ring_cdc|u_sync_core_reset|u_sync_ring_reset)\.} $name]} {
    lappend control $inst
  }
  if {[[$inst findITerm CLK] getNet] eq $ring_net} {
    lappend ring_registers [centre $inst]
  }
}
puts "spares: [llength $control] control registers, [llength $ring_registers] on ring_clk"

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# --------------------------------------------------------------------------
# Sites
# --------------------------------------------------------------------------

# Greedy cover of the control registers from a 4 um grid of candidates.
set points {}
foreach inst $control {
  lappend points [centre $inst]
}
set xs {}
set ys {}
foreach point $points {
  lappend xs [lindex $point 0]
  lappend ys [lindex $point 1]
}
set candidates {}
for {set x [expr {floor([tcl::mathfunc::min {*}$xs])}]} {$x <= [tcl::mathfunc::max {*}$xs]} {set x [expr {$x + 4}]} {
  for {set y [expr {floor([tcl::mathfunc::min {*}$ys])}]} {$y <= [tcl::mathfunc::max {*}$ys]} {set y [expr {$y + 4}]} {
    if {[region_of $x $y] ne "channels" && $y < $sram_south - 2} {
      lappend candidates [list $x $y]
    }
  }
}
set reach [dict create]
foreach candidate $candidates {
  set covered {}
  set index 0
  foreach point $points {
    if {abs([lindex $candidate 0] - [lindex $point 0]) <= $spare_radius
        && [distance $candidate $point] <= $spare_radius} {
      lappend covered $index
    }
    incr index
  }
  dict set reach $candidate $covered
}
set uncovered [dict create]
for {set index 0} {$index < [llength $points]} {incr index} {
  dict set uncovered $index 1
}
set sites {}
while {[dict size $uncovered] > 0} {
  set best {}
  set best_count 0
  dict for {candidate covered} $reach {
    set count 0
    foreach index $covered {
      if {[dict exists $uncovered $index]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best_count == 0} {
    error "spares: [dict size $uncovered] control registers lie beyond every candidate site"
  }
  lappend sites $best
  foreach index [dict get $reach $best] {
    dict unset uncovered $index
  }
}
puts "spares: [llength $sites] sites cover the control registers"

# Further sites along the bands and the west strip, wherever no site lies
# within a band pitch.
proc add_site {x y} {
  foreach site $::sites {
    if {[distance $site [list $x $y]] < $::band_pitch * 0.75} {
      return
    }
  }
  lappend ::sites [list $x $y]
}
set north_y [expr {($array_north + $sram_south) / 2}]
set south_y [expr {($core_south + $array_south) / 2}]
set west_x  [expr {($core_west + $array_west) / 2}]
for {set x [expr {$core_west + $band_pitch / 2}]} {$x < $core_east} {set x [expr {$x + $band_pitch}]} {
  add_site $x $north_y
  add_site $x $south_y
}
for {set y [expr {$array_south + $band_pitch / 2}]} {$y < $array_north} {set y [expr {$y + $band_pitch}]} {
  add_site $west_x $y
}

# Channel crossings between tile rows and columns, the middle ones first,
# for the broadcast and drain registers beside the tiles.
set column_gaps {}
set edges [lsort -real [dict keys $tile_columns]]
foreach west_edge [lrange $edges 0 end-1] east_edge [lrange $edges 1 end] {
  lappend column_gaps [expr {([dict get $tile_columns $west_edge] + $east_edge) / 2}]
}
set row_gaps {}
set edges [lsort -real [dict keys $tile_rows]]
foreach south_edge [lrange $edges 0 end-1] north_edge [lrange $edges 1 end] {
  lappend row_gaps [expr {([dict get $tile_rows $south_edge] + $north_edge) / 2}]
}
set crossings {}
foreach x $column_gaps {
  foreach y $row_gaps {
    lappend crossings [list [expr {abs($x - ($array_west + $array_east) / 2) + abs($y - ($array_south + $array_north) / 2)}] $x $y]
  }
}
foreach crossing [lrange [lsort -real -index 0 $crossings] 0 [expr {$crossing_count - 1}]] {
  lappend sites [lrange $crossing 1 2]
}

# --------------------------------------------------------------------------
# Group names
# --------------------------------------------------------------------------

# Groups are named by region and numbered from south to north, then west
# to east.
set named {}
foreach site [lsort -real -index 0 [lsort -real -index 1 $sites]] {
  lassign $site x y
  lappend named [list [string index [region_of $x $y] 0] $x $y]
}
set groups {}
foreach prefix {w n s c} {
  set index 0
  foreach entry $named {
    if {[lindex $entry 0] eq $prefix} {
      lappend groups [list [format "%s%02d" $prefix [incr index]] [lindex $entry 1] [lindex $entry 2]]
    }
  }
}
puts "spares: [llength $groups] groups"

# --------------------------------------------------------------------------
# Nets the spares join
# --------------------------------------------------------------------------

set clock_nets [dict create clk [[$block findBTerm clk] getNet] ring_clk [[$block findBTerm ring_clk] getNet]]

# Scan enable comes from the buffer tree that placement built, taken from
# the nearest scan flop of the design.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops [list {*}[centre $inst] [[$inst findITerm SE] getNet]]
  }
}
proc nearest_scan_enable {x y} {
  set best ""
  set best_distance 1e9
  foreach entry $::scan_flops {
    lassign $entry flop_x flop_y net
    set gap [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

proc ring_clock_near {x y} {
  foreach point $::ring_registers {
    if {[distance $point [list $x $y]] <= $::ring_radius} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

# Every cell of a group starts at the group's site. The legaliser then
# packs them into the nearest free rows, and they are fixed there.
set spares {}
foreach group $groups {
  lassign $group name x y
  set mix $core_mix
  if {[string index $name 0] eq "w"} {
    lappend mix {*}$west_mix
  }
  set tie_low [odb::dbNet_create $block spare_${name}_tie_lo]
  set tie_high ""
  set ring_near [ring_clock_near $x $y]
  set scan_enable [nearest_scan_enable $x $y]
  foreach {kind master count} $mix {
    set cell [$db findMaster ${master}_ASAP7_75t_L]
    if {$cell eq "NULL"} {
      error "spares: no master ${master}_ASAP7_75t_L"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $cell spare_${name}_${kind}$index]
      $inst setLocation [expr {round($x * $dbu) - [$cell getWidth] / 2}] \
                        [expr {round($y * $dbu) - [$cell getHeight] / 2}]
      $inst setPlacementStatus PLACED
      set clock -
      switch $kind {
        tielo {
          [$inst findITerm L] connect $tie_low
        }
        tiehi {
          set tie_high [odb::dbNet_create $block spare_${name}_tie_hi]
          [$inst findITerm H] connect $tie_high
        }
        sdf {
          set clock clk
          [$inst findITerm CLK] connect [dict get $clock_nets clk]
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm D] connect $tie_low
          [$inst findITerm SI] connect $tie_low
          [$inst findITerm QN] connect [odb::dbNet_create $block spare_${name}_${kind}${index}_qn]
        }
        clr {
          # Both clear flops of a group near the ring node are clocked by
          # ring_clk, so that a new two-stage synchroniser fits in one
          # group, and those of the other west groups by clk.
          set clock [expr {$ring_near ? "ring_clk" : "clk"}]
          [$inst findITerm CLK] connect [dict get $clock_nets $clock]
          [$inst findITerm D] connect $tie_low
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_low
            }
          }
        }
      }
      lappend spares [list $inst $name $clock]
    }
  }

  # The clear flops' SETN and RESETN are held high by the group's TIEHI.
  foreach entry $spares {
    lassign $entry inst group_name
    if {$group_name eq $name && [string match DFFASR* [[$inst getMaster] getName]]} {
      [$inst findITerm SETN] connect $tie_high
      [$inst findITerm RESETN] connect $tie_high
    }
  }
}

# --------------------------------------------------------------------------
# Legalise and fix
# --------------------------------------------------------------------------

# Record the design's places, so that any cell the legaliser moves is
# reported.
set before [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    dict set before [$inst getName] [$inst getLocation]
  }
}
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "spares: $moved design cells moved by the legaliser"
foreach entry $spares {
  [lindex $entry 0] setPlacementStatus FIRM
}
check_placement
global_connect

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set reports build/$block_name/reports
file mkdir $reports
set handle [open $reports/spares.txt w]
puts $handle "# spare cells of $top, written by flow/lu_engine/spares.tcl"
puts $handle [format "%-24s  %-24s  %8s  %8s  %-5s  %-8s  %s" instance master x_um y_um group clock kind]
set area 0.0
foreach entry $spares {
  lassign $entry inst name clock
  lassign [centre $inst] x y
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  regexp {^spare_[a-z][0-9]+_([a-z0-9]+?)[0-9]+$} [$inst getName] -> kind
  puts $handle [format "%-24s  %-24s  %8.3f  %8.3f  %-5s  %-8s  %s" [$inst getName] [$master getName] $x $y $name \
    $clock $kind]
}
close $handle
puts [format "spares: %d cells, %.2f um2" [llength $spares] $area]

# Distance from each control register to the nearest spare flop, by unit
set spare_flops {}
foreach entry $spares {
  if {[[[lindex $entry 0] getMaster] getType] eq "CORE" && [is_register [lindex $entry 0]]} {
    lappend spare_flops [centre [lindex $entry 0]]
  }
}
set handle [open $reports/spares_distance.txt w]
puts $handle "# distance from each control register to the nearest spare flop, written by flow/lu_engine/spares.tcl"
puts $handle [format "%-20s  %9s  %7s  %7s  %7s  %7s  %7s  %7s" unit registers mean_um max_um le_10um le_20um le_30um over_30um]
set units [dict create]
foreach inst $control {
  set nearest 1e9
  foreach point $spare_flops {
    set nearest [expr {min($nearest, [distance [centre $inst] $point])}]
  }
  dict lappend units [lindex [split [$inst getName] .] 0] $nearest
}
set worst 0.0
dict for {unit gaps} $units {
  set bins [dict create 10 0 20 0 30 0 over 0]
  foreach gap $gaps {
    if {$gap <= 10} { dict incr bins 10 } elseif {$gap <= 20} { dict incr bins 20 } elseif {$gap <= 30} { dict incr bins 30 } else { dict incr bins over }
  }
  set mean [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]
  set largest [tcl::mathfunc::max {*}$gaps]
  set worst [expr {max($worst, $largest)}]
  puts $handle [format "%-20s  %9d  %7.1f  %7.1f  %7d  %7d  %7d  %7d" $unit [llength $gaps] $mean $largest \
    [dict get $bins 10] [dict get $bins 20] [dict get $bins 30] [dict get $bins over]]
}
close $handle
puts [format "spares: farthest control register %.1f um from a spare flop" $worst]

write_db $::env(OUT)
