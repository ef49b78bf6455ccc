# ==========================================================================
# floorplan.tcl  lu_tile die, rows, taps and M6 reservation
# ==========================================================================

source flow/lib/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Die from the scan netlist
# --------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Square core at 58% utilization once routed. The clock tree, the hold cells
# of the 60 ps input budget and timing repair add about 10% to the scan
# netlist's cell area (1,511 to 1,662 um2 with taps, run tile-full-1), so the
# core is sized for that growth. The row count is even so that both rail
# orientations end the core, and the margin is a whole number of rows and
# sites.
set utilization     0.58
set back_end_growth 1.10
set row_height  0.27
set site_width  0.054
set core_margin 1.08

set side        [expr {sqrt($cell_area * $back_end_growth / $utilization)}]
set rows        [expr {2 * round($side / $row_height / 2)}]
set sites       [expr {round($side / $site_width)}]
set core_width  [format %.3f [expr {$sites * $site_width}]]
set core_height [format %.3f [expr {$rows * $row_height}]]
set die_width   [format %.3f [expr {$core_width + 2 * $core_margin}]]
set die_height  [format %.3f [expr {$core_height + 2 * $core_margin}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cell area %.1f um2, core %s x %s um, die %s x %s um, utilization %.1f%%" \
  $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# --------------------------------------------------------------------------
# M6 reservation for the top
# --------------------------------------------------------------------------

# One third of the M6 tracks is blocked in evenly spaced horizontal bands,
# which the top uses for its own wiring across the tile. Each band edge lies
# on the outer edge of its last blocked track, so the neighbouring tracks keep
# their spacing and stay usable.
set m6          [[ord::get_db_tech] findLayer M6]
set track_ys    [[$block findTrackGrid $m6] getGridY]
set tracks      [llength $track_ys]
set bands       8
set reserved    [expr {round($tracks / 3.0)}]
set half_width  [expr {[$m6 getWidth] / 2}]
set die_right   [expr {round($die_width * $dbu)}]
set period      [expr {double($tracks) / $bands}]

for {set band 0} {$band < $bands} {incr band} {
  set count [expr {($band + 1) * $reserved / $bands - $band * $reserved / $bands}]
  set first [expr {round($band * $period + ($period - $count) / 2.0)}]
  set last  [expr {$first + $count - 1}]
  set low   [expr {[lindex $track_ys $first] - $half_width}]
  set high  [expr {[lindex $track_ys $last] + $half_width}]
  odb::dbObstruction_create $block $m6 0 $low $die_right $high
}

puts "floorplan: $reserved of $tracks M6 tracks reserved in $bands bands"

write_db $::env(OUT)
