# ==========================================================================
# image.tcl  Layout picture of a stage database
# ==========================================================================

read_db $::env(DB_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Cells only, with wiring, supply straps and blockages hidden so that the
# placement and the slices show.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Blockages/Routing false}

save_image -width 1200 {*}$options \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(OUT)
