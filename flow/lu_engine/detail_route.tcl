# ==========================================================================
# detail_route.tcl  lu_engine fill and detailed route
# ==========================================================================

source flow/lib/setup.tcl
source flow/lu_engine/route_lib.tcl

set reports build/$block_name/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Every row is filled before routing, so the router sees the decap cells'
# shapes and no wire has to move for them afterwards.
place_fill
check_placement
global_connect

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $reports/5_2_route_drc.rpt -verbose 1

write_db $::env(OUT)
