# ==========================================================================
# floorplan.tcl  lu_engine die, SRAM row, tile array and rows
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

# Core offsets in um. The array sits between the west strip and the south
# band, the north band lies between the array and the SRAM row, and each SRAM
# keeps its pin channel on its west side.
set core_margin  2.16
set west_strip   30.0
set south_band   16.0
set north_band   34.0
set east_margin  10.0
set channel      10.0
set pin_channel  8.0

set array_width  [expr {4 * $tile_width + 3 * $channel}]
set array_height [expr {4 * $tile_height + 3 * $channel}]
set sram_row_y   [expr {$south_band + $array_height + $north_band}]
set sram_pitch   [expr {$sram_width + $pin_channel}]

set core_width   [expr {max($west_strip + $array_width + $east_margin, 8 * $sram_pitch)}]
set core_height  [expr {$sram_row_y + $sram_height}]
set core_width   [expr {ceil($core_width / 0.054) * 0.054}]
set core_height  [expr {ceil($core_height / 0.27) * 0.27}]
set die_width    [format %.3f [expr {$core_width + 2 * $core_margin}]]
set die_height   [format %.3f [expr {$core_height + 2 * $core_margin}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %s x %s um, tiles %.3f x %.3f um, channels %.1f um" \
  $die_width $die_height $tile_width $tile_height $channel]

# --------------------------------------------------------------------------
# Tile array
# --------------------------------------------------------------------------

# Tiles face the same way, so matched pins line up across every channel.
# Tile origins sit on a 0.192 um grid, the common pitch of the M4, M5 and M6
# tracks, so the tile pins and the reserved M6 bands fall on the top's tracks.
proc on_track {value} {
  return [expr {round($value / 0.192) * 0.192}]
}

foreach inst $tiles {
  if {![regexp {^u_tile_(\d)_(\d)$} [$inst getName] -> tile_row tile_column]} {
    error "floorplan: tile [$inst getName] is not named u_tile_R_C"
  }
  set x [on_track [expr {$core_margin + $west_strip + $tile_column * ($tile_width + $channel)}]]
  set y [on_track [expr {$core_margin + $south_band + (3 - $tile_row) * ($tile_height + $channel)}]]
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
  set y [expr {$core_margin + $core_height - $sram_height}]
  $inst setOrient R0
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM

  set blockage [odb::dbBlockage_create $block [microns [expr {$x - $pin_channel}]] [microns $y] \
    [microns $x] [microns [expr {$y + $sram_height}]]]
  $blockage setSoft
}

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------

cut_rows -halo_width_x 1.08 -halo_width_y 0.54
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(OUT)
