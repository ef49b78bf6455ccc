# ==========================================================================
# lu_tile.function.toml  Coverage exclusions and extra benches of lu_tile
# ==========================================================================
