# ==========================================================================
# pdn.tcl  lu_engine power grid, M1 to M9
# ==========================================================================

source flow/lib/setup.tcl

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Rails, M5 and M6 straps feed the standard cells, M7 straps cross the
# tiles, and the M8 and M9 mesh carries the supply, with its M9 straps as the
# engine's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset

# The west strip rows end 1.08 um short of tile column 0, just where the M5
# pattern puts its next VDD strap, so their last 10.8 um was fed from the
# west only. One more pair stands 2.4 um west of the tile.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set tile_left [expr {[[[$block findInst u_tile_0_0] getBBox] xMin] / double($dbu)}]
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$tile_left - $core_left - 2.4}] -number_of_straps 1

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.7

# Most of the drop lies in M8 and M9 next to the supply points. The M8 pitch
# is a quarter of the 50 um bump pitch, so a VDD and VSS pair straddles every
# bump row and takes the current off the M9 strap at the bump. Both straps
# are at the 2.0 um maximum width of M8.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 8.84
# The M9 straps keep their centres, so the supply points do not move.
add_pdn_stripe -grid core -layer M9 -width 2.2 -spacing 1.0 -pitch 21.6 -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the stock pitch stand closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the stock pitch break the GDS wire rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# Tiles
# --------------------------------------------------------------------------

# The M7 straps land on the tile's M6 supply pins.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells lu_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

# Sparse M5 straps reach the SRAM's M4 supply pins, so that its nets can
# still escape over the macro on M5 to M7. The halo keeps the core M5 straps
# out of the pin channels. It is zero on the south side, because a 2 um halo
# there left the top five cell rows under each SRAM without an M5 strap.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_256x256 \
  -halo {2.0 0.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 8.0 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# The reserved M6 bands of a tile carry no obstruction in its abstract, so
# the core M6 straps would run through them. M6 is blocked over every tile
# while the grid is built, and freed again for the top's signal wiring.
set m6    [[ord::get_db_tech] findLayer M6]
set held  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lu_tile"} {
    set box [$inst getBBox]
    lappend held [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen

foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

check_power_grid -net VDD
check_power_grid -net VSS

# --------------------------------------------------------------------------
# Supply points
# --------------------------------------------------------------------------

# The accelerator feeds the engine from bumps on a 50 um pitch. Each point
# of that grid is moved onto the centre of the nearest M9 strap of each
# net, and the list is written for the IR analysis of sign-off.
set die   [$block getDieArea]
set pitch 50.0
set handle [open build/$block_name/reports/supply_points.toml w]
puts $handle "# supply points of $top, written by flow/lu_engine/pdn.tcl"
foreach net_name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set points {}
  for {set y [expr {$pitch / 2}]} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$pitch / 2}]} {$x < [$die xMax] / double($dbu)} {set x [expr {$x + $pitch}]} {
      set best [lindex $centres 0]
      foreach centre $centres {
        if {abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
      lappend points [format {["M9", %.3f, %.1f]} $best $y]
    }
  }
  puts $handle "sources.$net_name = \[
  [join $points ",
  "]\]"
  puts "pdn: [llength $points] supply points on the M9 straps of $net_name"
}
close $handle

write_db $::env(OUT)
