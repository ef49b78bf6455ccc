# ==========================================================================
# pdn.tcl  lu_tile power grid, M1 to M6
# ==========================================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# --------------------------------------------------------------------------
# M6 straps between the reserved bands
# --------------------------------------------------------------------------

# One VDD and VSS pair sits midway between each two bands, found from the
# band blockages themselves, and these straps are the tile's supply pins.
set band_edges {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend band_edges [list [$box yMin] [$box yMax]]
  }
}
set band_edges [lsort -integer -index 0 $band_edges]
set middles {}
for {set band 1} {$band < [llength $band_edges]} {incr band} {
  set below [lindex $band_edges [expr {$band - 1}] 1]
  set above [lindex $band_edges $band 0]
  lappend middles [expr {($below + $above) / 2.0 / $dbu}]
}

set m6_width   0.288
set m6_spacing 0.096
set m6_pair    [expr {2 * $m6_width + $m6_spacing}]
set m6_pitch   [format %.3f [expr {([lindex $middles end] - [lindex $middles 0]) / ([llength $middles] - 1)}]]
set m6_offset  [format %.3f [expr {[lindex $middles 0] - ($m6_pair - $m6_width) / 2 - [$core yMin] / double($dbu)}]]

# A stripe offset places the centre of the pair's first strap.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

# No M6 strap may reach into a reserved band.
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      foreach edges $band_edges {
        if {[$box yMax] > [lindex $edges 0] && [$box yMin] < [lindex $edges 1]} {
          error "pdn: $net_name strap at y [expr {[$box yMin] / double($dbu)}] enters a reserved band"
        }
      }
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)
