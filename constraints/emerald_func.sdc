source constraints/clocks_func.sdc

# Functional mode: every root on its pad clock and the scan path idle
set_case_analysis 0 [get_ports test_mode]
# Scan idle, so every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derate.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
