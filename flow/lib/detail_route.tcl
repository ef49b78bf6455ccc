# ==========================================================================
# detail_route.tcl  Detailed route
# ==========================================================================

source flow/lib/setup.tcl

set reports [file dirname $::env(OUT)]/reports
file mkdir $reports

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/5_3_route_drc.rpt -verbose 1

# The database is written with the router's own shapes, ahead of any
# extraction, which would drop its patches.
write_db $::env(OUT)
