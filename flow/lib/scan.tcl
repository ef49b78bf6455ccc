# ==========================================================================
# scan.tcl  Netlist import and scan flop swap
# ==========================================================================

source flow/lib/setup.tcl
source flow/lib/scan_swap.tcl
write_db $::env(OUT)
