source constraints/clocks_test.sdc

# Scan capture: test_clk on every root and the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Functional path selected and the clock gates on their own enables
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derate.sdc
source constraints/ports_scan.sdc
source constraints/ports_test.sdc
source constraints/ports_test_control.sdc
