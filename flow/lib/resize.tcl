# ==========================================================================
# resize.tcl  Electrical repair after global placement
# ==========================================================================

source flow/lib/setup.tcl
read_sdc $sdc_func

# Scan enable and test mode are left free here, so that their nets are
# buffered and shift paths are repaired as well.
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
report_design_area
repair_design
report_design_area

# Buffers added here need their supply pins joined to the grid.
global_connect

write_db $::env(OUT)
