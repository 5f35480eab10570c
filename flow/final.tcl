source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb

# FINAL DATABASE
# The database, DEF and netlist are written ahead of extraction, which drops
# the router's patches. The DEF leaves out the TopMetal2 obstructions that cut
# the grid over the macros.
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# EXTRACTED TIMING
# Functional mode, each corner on the extracted wires, with the sign-off's
# constraints in place of the flow's.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) {*}[env_var_or_empty TOOL_EXTRACT_ARGS]
write_spef $::env(RESULTS_DIR)/6_final.spef

source [file join [file dirname [info script]] spef_corners.tcl]
foreach {corner scale} $::env(EXTRACTION_SPREAD) {
  corner_spef $::env(RESULTS_DIR)/6_final.spef $::env(RESULTS_DIR)/6_final_$corner.spef $scale
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final_$corner.spef
}

report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end -digits 3 > $report
report_checks -path_delay min -corner slow -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format end -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
