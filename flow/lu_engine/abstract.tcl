# ==========================================================================
# abstract.tcl  lu_engine LEF abstract for integration
# ==========================================================================

read_db $::env(DB_IN)

# Pins and obstructions on M1 to M7, and the M8 and M9 straps as the
# supply pins.
write_abstract_lef -bloat_occupied_layers $::env(OUT)
