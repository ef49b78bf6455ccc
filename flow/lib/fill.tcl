# ==========================================================================
# fill.tcl  Decap and filler cells ahead of detailed routing
# ==========================================================================

source flow/lib/setup.tcl

# Decap cells carry M1 shapes of their own, so every row is filled before
# detailed routing, and the router sees them.
# Each implant in the rows needs fillers of its own flavour, so the SLVT
# twin of every fill cell joins the list.
set masters {}
foreach cell $fill_cells {
  lappend masters $cell [string map {_75t_L _75t_SL} $cell]
}
filler_placement $masters
global_connect
check_placement -verbose

set filled 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr filled
  }
}
puts "fill: $filled decap and filler cells"

write_db $::env(OUT)
