# ==========================================================================
# image.tcl  Layout picture of a stage database
# ==========================================================================

read_db $::env(DB_IN)

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Cells only, with wiring, supply straps and blockages hidden so that the
# placement and the slices show.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
lappend options -display_option {Blockages/Routing false}

# Cells vanish below about 8 pixels a micron, so the top is drawn near
# 3,000 pixels wide. The copy 900 pixels wide in 64 colours, near 150 kB,
# is small enough to keep.
set width [expr {max(1200, round(9 * $die_width))}]
save_image -width $width {*}$options -area [list 0 0 $die_width $die_height] $::env(OUT)

set small [file rootname $::env(OUT)]_small.png
exec convert $::env(OUT) -resize 900x -colors 64 PNG8:$small
puts [format "image: %s at %d pixels, %s at 900" $::env(OUT) $width $small]
