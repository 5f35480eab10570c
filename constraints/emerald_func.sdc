source constraints/clocks_func.sdc

# Functional mode: every root on its pad clock and the scan path idle
set_case_analysis 0 [get_ports test_mode]
# Scan idle, so every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derate.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc

# SCAN PORTS
# scan_en holds the scan inputs deselected here, so scan_in starts no
# captured path. It is bounded like the other untimed inputs, and timed
# against test_clk in shift and capture.
set_max_delay $core_async_bound_ns -ignore_clock_latency -from [get_ports scan_in*]
# Deselected scan inputs have no hold requirement
set_false_path -hold -from [get_ports scan_in*]
# scan_out follows a chain tail here and is read only in shift and capture
set_max_delay $core_async_bound_ns -ignore_clock_latency -to [get_ports scan_out*]
# No board register samples scan_out in this mode
set_false_path -hold -to [get_ports scan_out*]
