source constraints/clocks_test.sdc

# Scan shift: test_clk on every root and the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift path selected and every clock gate held open
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derate.sdc
source constraints/ports_scan.sdc
source constraints/ports_test.sdc
source constraints/ports_test_control.sdc
