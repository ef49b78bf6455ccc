# ==========================================================================
# floorplan.tcl  lu_engine die, SRAM row, tile array and edge registers
# ==========================================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# --------------------------------------------------------------------------
# Macros by query
# --------------------------------------------------------------------------

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lu_tile"} {
    lappend tiles $inst
  } elseif {$master eq "fakeram7_256x256"} {
    lappend srams $inst
  }
}
if {[llength $tiles] != 16 || [llength $srams] != 8} {
  error "floorplan: [llength $tiles] tiles and [llength $srams] SRAMs found, 16 and 8 expected"
}

set tile_master [[lindex $tiles 0] getMaster]
set sram_master [[lindex $srams 0] getMaster]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set sram_width  [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# --------------------------------------------------------------------------
# Regions, north up
# --------------------------------------------------------------------------

# The SRAM row sets the die width. The array stands against the east edge,
# so all the width that the row leaves over forms the west strip, which
# holds the A lane registers beside their tile pins and the A feeder, pivot
# search, reciprocal and sequencer beside the array. Nothing leaves the
# array eastwards.
#
# Every bank's read and write buses run west along the north band to the
# write-back and the feeders. At 34 um the band overflowed where the buses
# of banks 4 to 7 meet the logic, so it is 48 um high.
set core_margin  2.16
set south_band   16.0
set north_band   48.0
set channel      10.0
set pin_channel  8.0
set west_minimum 30.0

set sram_pitch   [expr {$sram_width + $pin_channel}]
set array_width  [expr {4 * $tile_width + 3 * $channel}]
set array_height [expr {4 * $tile_height + 3 * $channel}]

set core_width   [expr {ceil(8 * $sram_pitch / 0.054) * 0.054}]
set core_height  [expr {ceil(($south_band + $array_height + $north_band + $sram_height) / 0.27) * 0.27}]
set die_width    [format %.3f [expr {$core_width + 2 * $core_margin}]]
set die_height   [format %.3f [expr {$core_height + 2 * $core_margin}]]
set west_strip   [expr {$core_width - $array_width}]
if {$west_strip < $west_minimum} {
  error [format "floorplan: the west strip is %.1f um, narrower than %.1f um" $west_strip $west_minimum]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %s x %s um, tiles %.3f x %.3f um, west strip %.1f um, channels %.1f um" \
  $die_width $die_height $tile_width $tile_height $west_strip $channel]

# --------------------------------------------------------------------------
# Tile array
# --------------------------------------------------------------------------

# Tiles face the same way, so matched pins line up across every channel.
# Tile origins sit on a 0.192 um grid, the common pitch of the M4, M5 and M6
# tracks, so the tile pins and the reserved M6 bands fall on the top's tracks.
# The array origin is rounded down, so the east column stays in the core.
proc on_track {value} {
  return [expr {round($value / 0.192) * 0.192}]
}

set core_right   [expr {$core_margin + $core_width}]
set array_left   [expr {floor(($core_right - $array_width - 0.096) / 0.192) * 0.192}]
set array_bottom [expr {$core_margin + $south_band}]

foreach inst $tiles {
  if {![regexp {^u_tile_(\d)_(\d)$} [$inst getName] -> tile_row tile_column]} {
    error "floorplan: tile [$inst getName] is not named u_tile_R_C"
  }
  set x [on_track [expr {$array_left + $tile_column * ($tile_width + $channel)}]]
  set y [on_track [expr {$array_bottom + (3 - $tile_row) * ($tile_height + $channel)}]]
  if {$x + $tile_width > $core_right} {
    error "floorplan: tile [$inst getName] runs past the east edge of the core"
  }
  $inst setOrient R0
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# SRAM row
# --------------------------------------------------------------------------

# Bank n sits n places from the west, pins facing west into its own channel.
# The channels are soft-blocked, so they keep only pin escapes and the first
# hold buffers.
foreach inst $srams {
  if {![regexp {u_bank_(\d)} [$inst getName] -> bank]} {
    error "floorplan: SRAM [$inst getName] belongs to no u_bank_N"
  }
  set x [expr {$core_margin + $bank * $sram_pitch + $pin_channel}]
  set x [expr {ceil($x / 0.054) * 0.054}]
  # The SRAM's M4 pins sit 0.06 um plus a multiple of 0.144 um above its
  # origin, so the origin stays on a 0.048 um multiple and every pin on an
  # M4 track. Half a track off, the router found no access to the pins.
  set y [expr {floor(($core_margin + $core_height - $sram_height) / 0.048) * 0.048}]
  $inst setOrient R0
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM

  set blockage [odb::dbBlockage_create $block [microns [expr {$x - $pin_channel}]] [microns $y] \
    [microns $x] [microns [expr {$y + $sram_height}]]]
  $blockage setSoft
}

# --------------------------------------------------------------------------
# Channels between tiles
# --------------------------------------------------------------------------

# Left open, the channels drew in the reciprocal and the write-back, away
# from the west strip and the north band. They are held to a quarter of
# their area, which leaves room for repeaters and the clock tree.
set channel_density 25.0
set north_west [[$block findInst u_tile_0_0] getBBox]
set south_east [[$block findInst u_tile_3_3] getBBox]
for {set index 0} {$index < 3} {incr index} {
  set west  [[$block findInst u_tile_0_$index] getBBox]
  set east  [[$block findInst u_tile_0_[expr {$index + 1}]] getBBox]
  set blockage [odb::dbBlockage_create $block [$west xMax] [$south_east yMin] [$east xMin] [$north_west yMax]]
  $blockage setMaxDensity $channel_density

  set north [[$block findInst u_tile_${index}_0] getBBox]
  set south [[$block findInst u_tile_[expr {$index + 1}]_0] getBBox]
  set blockage [odb::dbBlockage_create $block [$north_west xMin] [$south yMax] [$south_east xMax] [$north yMin]]
  $blockage setMaxDensity $channel_density
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

# Rows stop 1.08 um short of a macro side and 0.54 um short of its top or
# bottom, so the edge registers below can stand close to the tile pins.
set halo_x 1.08
set halo_y 0.54
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance 25 -halo_width_x $halo_x -halo_width_y $halo_y \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# --------------------------------------------------------------------------
# Edge registers
# --------------------------------------------------------------------------

# The registers that meet the array are fixed beside the tile pins that
# they serve, so that every hop between the top and a tile is as short as a
# hop between tiles, and global placement gathers the feeders around them.
set core       [$block getCoreArea]
set row_height [microns 0.27]
set site_width [microns 0.054]

# Row segments and the sites already taken, by row index
set segments [dict create]
set orients  [dict create]
foreach row [$block getRows] {
  set box   [$row getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
  dict lappend segments $index [list [$box xMin] [$box xMax]]
  dict set orients $index [$row getOrient]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax]]
  }
}

# The nearest free site to the target x in the row, searching outwards
proc place_in_row {inst row target_x} {
  global segments orients taken core site_width row_height
  set width [[$inst getMaster] getWidth]
  set base  [expr {[$core xMin] + round(double($target_x - [$core xMin]) / $site_width) * $site_width}]
  if {![dict exists $segments $row]} {
    error "floorplan: no row $row for [$inst getName]"
  }
  for {set step 0} {$step < 200} {incr step} {
    foreach x [list [expr {$base - $step * $site_width}] [expr {$base + $step * $site_width}]] {
      set inside 0
      foreach segment [dict get $segments $row] {
        if {$x >= [lindex $segment 0] && $x + $width <= [lindex $segment 1]} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
      set free 1
      if {[dict exists $taken $row]} {
        foreach span [dict get $taken $row] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
      }
      if {$free} {
        $inst setOrient [dict get $orients $row]
        $inst setLocation $x [expr {[$core yMin] + $row * $row_height}]
        $inst setPlacementStatus FIRM
        dict lappend taken $row [list $x [expr {$x + $width}]]
        return
      }
    }
  }
  error "floorplan: no free site for [$inst getName] near row $row"
}

proc is_register {inst} {
  return [regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]
}

# Register that drives a tile input, through buffers and inverters
proc driving_register {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    set source {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source [$candidate getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    if {[is_register $source]} {
      return $source
    }
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      break
    }
    set net [[$source findITerm A] getNet]
  }
  error "floorplan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by a register"
}

# The one register that captures a tile output, through at most two gates
proc capturing_register {iterm} {
  set nets [list [$iterm getNet]]
  set found {}
  for {set depth 0} {$depth < 3 && $found eq ""} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          lappend found $inst
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength [lsort -unique $found]] != 1} {
    error "floorplan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches [llength $found] registers"
  }
  return [lindex $found 0]
}

# Drain lanes run through the array unchanged, so bit n of a d_in or
# d_out pin of tile column c is bit 64c + n of the spine.
proc lane_bit {iterm tile_column} {
  regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bit
  return [expr {64 * $tile_column + $bit}]
}

proc named_register {name bit} {
  set inst [[ord::get_db_block] findInst "$name\\\[$bit\\\]"]
  if {$inst eq "NULL"} {
    error "floorplan: no register $name\[$bit\]"
  }
  return $inst
}

proc tile_pins {inst pattern} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set box [$iterm getBBox]
      lappend pins [list $iterm [$box xCenter] [$box yCenter]]
    }
  }
  return [lsort -real -index 1 $pins]
}

# Registers in as many interleaved rows as the pin pitch needs, so that
# each one sits over or under its own pin. The first row is the nearest to
# the tile, and step is +1 going north, -1 going south.
proc place_slice {registers first_row step} {
  set gaps {}
  foreach first [lrange $registers 0 end-1] second [lrange $registers 1 end] {
    lappend gaps [expr {[lindex $second 1] - [lindex $first 1]}]
  }
  set pitch [lindex [lsort -real $gaps] [expr {[llength $gaps] / 2}]]
  set width [[[lindex $registers 0 0] getMaster] getWidth]
  set rows  [expr {max(1, round(double($width) / $pitch))}]
  set index 0
  foreach entry $registers {
    lassign $entry inst pin_x
    place_in_row $inst [expr {$first_row + $step * ($index % $rows)}] [expr {round($pin_x - $width / 2.0)}]
    incr index
  }
  return $rows
}

set placed 0

# A lane registers, one a row level with the pin, west of tile column 0
for {set tile_row 0} {$tile_row < 4} {incr tile_row} {
  set inst [$block findInst u_tile_${tile_row}_0]
  set box  [$inst getBBox]
  foreach pin [concat [tile_pins $inst a_in_data*] [tile_pins $inst a_in_tag*]] {
    lassign $pin iterm pin_x pin_y
    set register [driving_register $iterm]
    set row [expr {($pin_y - [$core yMin]) / $row_height}]
    place_in_row $register $row [expr {[$box xMin] - [microns $halo_x] - [[$register getMaster] getWidth]}]
    incr placed
  }
}

# B lane and C preload registers over the north pins of tile row 0, and
# behind them the spine ends and the store registers, each bit over the
# drain pin of its lane, so that both run straight down the column
for {set tile_column 0} {$tile_column < 4} {incr tile_column} {
  set inst [$block findInst u_tile_0_$tile_column]
  set box  [$inst getBBox]
  set registers {}
  foreach pin [concat [tile_pins $inst b_in_*] [tile_pins $inst d_in_*]] {
    lassign $pin iterm pin_x
    lappend registers [list [driving_register $iterm] $pin_x]
  }
  set first [expr {int(ceil(double([$box yMax] + [microns $halo_y] - [$core yMin]) / $row_height))}]
  incr first [place_slice [lsort -real -index 1 $registers] $first 1]
  incr placed [llength $registers]

  set spine {}
  set store {}
  foreach pin [tile_pins $inst d_in_data*] {
    lassign $pin iterm pin_x
    set bit [lane_bit $iterm $tile_column]
    lappend spine [list [named_register u_writeback.spine_north_q $bit] $pin_x]
    lappend store [list [named_register u_writeback.store_north_q $bit] $pin_x]
  }
  incr first [place_slice $spine $first 1]
  place_slice $store $first 1
  incr placed [expr {[llength $spine] + [llength $store]}]
}

# Drain capture registers under the south pins of tile row 3, and the
# spine starts under them
for {set tile_column 0} {$tile_column < 4} {incr tile_column} {
  set inst [$block findInst u_tile_3_$tile_column]
  set box  [$inst getBBox]
  set registers {}
  set spine     {}
  foreach pin [tile_pins $inst d_out_*] {
    lassign $pin iterm pin_x
    lappend registers [list [capturing_register $iterm] $pin_x]
    lappend spine [list [named_register u_writeback.spine_south_q [lane_bit $iterm $tile_column]] $pin_x]
  }
  set first [expr {int(floor(double([$box yMin] - [microns $halo_y] - [$core yMin]) / $row_height)) - 1}]
  incr first [expr {-[place_slice $registers $first -1]}]
  place_slice $spine $first -1
  incr placed [expr {[llength $registers] + [llength $spine]}]
}

# Every tile has its own drain shift and enable registers, which stand in
# the first row over its col_ctrl pins.
foreach inst $tiles {
  set box [$inst getBBox]
  set row [expr {int(ceil(double([$box yMax] + [microns $halo_y] - [$core yMin]) / $row_height))}]
  set registers {}
  set pin_x {}
  foreach pin [tile_pins $inst col_ctrl*] {
    lappend registers [driving_register [lindex $pin 0]]
    lappend pin_x [lindex $pin 1]
  }
  set centre_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  # By name: the objects' own strings are addresses, which differ from run
  # to run.
  set named [dict create]
  foreach register $registers {
    dict set named [$register getName] $register
  }
  set index 0
  foreach register [lmap name [lsort [dict keys $named]] {dict get $named $name}] {
    set width [[$register getMaster] getWidth]
    place_in_row $register $row [expr {$centre_x - ($index % 2 == 0 ? $width : 0)}]
    incr index
    incr placed
  }
}
puts "floorplan: $placed edge registers fixed beside the tile pins"

write_db $::env(OUT)
