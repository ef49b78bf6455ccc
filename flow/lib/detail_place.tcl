# ==========================================================================
# detail_place.tcl  Legal placement
# ==========================================================================

source flow/lib/setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers added here need their supply pins joined to the grid.
global_connect

write_db $::env(OUT)
