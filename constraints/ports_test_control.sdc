# CLOCK PADS, RESETS AND IRQ UNDER TEST
# Timed against test_clk only where no pad clock is defined. Elsewhere the
# clock pads carry their clocks, and the set_max_delay bounds on the resets
# and irq would count these delays too. Sourced after ports_test.sdc.
set tester_pads [get_ports {clk_core clk_io spi_sclk}]
set_input_delay {*}$tester_clock -max $tester_input_max $tester_pads
set_input_delay {*}$tester_clock -min $tester_input_min $tester_pads
set_input_delay {*}$tester_clock -max $tester_input_max [get_ports {rst_core_n rst_io_n}]
set_output_delay {*}$tester_clock -max $tester_output_max [get_ports irq]
set_output_delay {*}$tester_clock -min $tester_output_min [get_ports irq]
