# ==========================================================================
# clock_lib.tcl  Tile insertion read from its Liberty view
# ==========================================================================

# The middle of the tile's earliest and latest register, from the clock
# tree paths of its view, because the top's registers meet the whole tile.
proc view_insertion {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {pin\("?clk"?\)\s*\{.*?KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      error "$view gives no ${kind}_clock_tree_path for clk"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}
