source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# PLACED DESIGN AS DEF
read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)

# SLOW CORNER IN FUNC
# The functional mode alone, with test_mode and scan_en held low.
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(PLACED_REPORT)
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 8 -sort_by_slack -fields {fanout cap slew} -digits 3 >> $report
report_design_area >> $report
puts "placed: $::env(PLACED_DEF) wns [sta::format_time [sta::worst_slack_cmd max] 3] ns"
