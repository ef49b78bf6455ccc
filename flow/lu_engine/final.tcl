# ==========================================================================
# final.tcl  lu_engine final database, netlist and parasitics
# ==========================================================================

source flow/lib/setup.tcl

set out     [file rootname $::env(OUT)]
set reports build/$block_name/reports
file mkdir $reports

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out.odb
write_def $out.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out.v

# --------------------------------------------------------------------------
# Parasitics and SS timing
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
read_spef $out.spef

set ::clock_tree_built 1
read_sdc $sdc_func
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
