# TESTER TIMING
# The tester drives and samples the functional ports against test_clk. Each
# delay is added beside a functional one where the port has both.
set tester_clock {-clock test_clk -add_delay}
set tester_input_max 10.0
set tester_input_min 2.0
set tester_output_max 10.0
set tester_output_min 0.0

# EVENT AND SPI PORTS UNDER TEST
set tester_inputs [get_ports {in_data* in_valid out_ready spi_cs_n spi_mosi}]
set tester_outputs [get_ports {out_data* out_valid in_ready spi_miso}]
set_input_delay {*}$tester_clock -max $tester_input_max $tester_inputs
set_input_delay {*}$tester_clock -min $tester_input_min $tester_inputs
set_output_delay {*}$tester_clock -max $tester_output_max $tester_outputs
set_output_delay {*}$tester_clock -min $tester_output_min $tester_outputs

# RESETS UNDER TEST
# Removal against test_clk needs only the tester's earliest release. Its
# latest release is set in ports_test_control.sdc, because beside the
# functional set_max_delay it would count into the functional reset bound.
set_input_delay {*}$tester_clock -min $tester_input_min [get_ports {rst_core_n rst_io_n}]
