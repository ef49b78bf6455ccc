# ==========================================================================
# detail_place.tcl  Legal placement
# ==========================================================================

source flow/lib/setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(OUT)
