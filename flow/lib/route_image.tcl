# ==========================================================================
# route_image.tcl  Picture of the routed block
# ==========================================================================

read_db $::env(DB_IN)

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Fill cells and M1 hide the logic, so they are left out, and the signal
# wiring on M2 to M6 is drawn over the cells.
set options [list -display_option {Layers/M1 false} \
  -display_option {Instances/Physical/Fill\ cell false} \
  -display_option {Blockages/Routing false}]
save_image -width 1800 {*}$options -area [list 0 0 $die_width $die_height] $::env(OUT)

set small [file rootname $::env(OUT)]_small.png
exec convert $::env(OUT) -resize 900x -colors 64 PNG8:$small
puts "route image: $::env(OUT) and $small"
