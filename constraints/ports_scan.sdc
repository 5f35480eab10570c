# SCAN PORTS
set tester_clock {-clock test_clk}
set_input_delay {*}$tester_clock -max 10.0 [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$tester_clock -min 2.0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$tester_clock -max 10.0 [get_ports scan_out*]
set_output_delay {*}$tester_clock -min 0.0 [get_ports scan_out*]
