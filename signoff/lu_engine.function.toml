# ==========================================================================
# lu_engine.function.toml  Coverage exclusions and extra benches of lu_engine
# ==========================================================================
