# ==========================================================================
# route_image.tcl  lu_engine routed picture without the power grid
# ==========================================================================

read_db $::env(DB_IN)

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set area       [list 0 0 $die_width $die_height]
set root       [file rootname $::env(OUT)]

# --------------------------------------------------------------------------
# Wiring and cells
# --------------------------------------------------------------------------

# The supply nets, M8 and M9 hold the power grid only. The macros' own pins
# and obstructions are hidden too, so that the top's wiring over them shows.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M8 Layers/M9 {Instances/Physical/Fill cell}
    Blockages/Routing Misc/Instances/Blockages Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}

# Cells vanish below about 8 pixels a micron, so both pictures are drawn at
# 9 and scaled down.
set width [expr {round(9 * $die_width)}]
save_image -width $width {*}$options -area $area ${root}_wires.png

foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width $width {*}$options -area $area ${root}_cells.png

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# The wiring is dimmed and laid over the cells, which it would hide in the
# north band, and the whole is brightened.
exec convert ${root}_cells.png ( ${root}_wires.png -evaluate multiply 0.6 ) \
  -compose lighten -composite -level 0%,75% -resize 800x -colors 64 PNG8:$::env(OUT)
file delete ${root}_wires.png ${root}_cells.png
puts "route image: $::env(OUT)"
