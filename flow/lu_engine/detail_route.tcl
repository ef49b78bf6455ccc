# ==========================================================================
# detail_route.tcl  lu_engine fill and detailed route
# ==========================================================================

source flow/lib/setup.tcl

set reports build/$block_name/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Every row is filled before routing, so the router sees the decap cells'
# shapes and no wire has to move for them afterwards. Each flavour needs
# fill of its own implant beside its cells.
set fill_cells {}
foreach vt {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement
global_connect

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt -verbose 1

write_db $::env(OUT)
