# FUNCTIONAL PORTS UNDER TEST
set tester_clock {-clock test_clk}
set tester_inputs [get_ports {clk_core clk_io spi_sclk rst_core_n rst_io_n in_data* in_valid out_ready spi_cs_n spi_mosi}]
set tester_outputs [get_ports {out_data* out_valid in_ready spi_miso irq}]
set_input_delay {*}$tester_clock -max 10.0 $tester_inputs
set_input_delay {*}$tester_clock -min 2.0 $tester_inputs
set_output_delay {*}$tester_clock -max 10.0 $tester_outputs
set_output_delay {*}$tester_clock -min 0.0 $tester_outputs
