# EVENT PORTS
set event_clock {-clock clk_io}
set_input_delay {*}$event_clock -max 10.0 [get_ports {in_data* in_valid out_ready}]
set_input_delay {*}$event_clock -min 2.0 [get_ports {in_data* in_valid out_ready}]
set_output_delay {*}$event_clock -max 8.0 [get_ports {out_data* out_valid in_ready}]
set_output_delay {*}$event_clock -min 0.0 [get_ports {out_data* out_valid in_ready}]

# SPI
# The host changes MOSI on the falling edge and we sample it on the rising
# edge, so its delays count from the falling edge. spi_cs_n changes only
# while spi_sclk is low, since the clock idles low between frames, so it
# counts from the falling edge as well.
set spi_host_edge {-clock spi_sclk -clock_fall}
set_input_delay {*}$spi_host_edge -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi_host_edge -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# MISO is launched on the rising edge, one bit ahead of its sample
set spi_clock {-clock spi_sclk}
set_output_delay {*}$spi_clock -max 45.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min 0.0 [get_ports spi_miso]

# INTERRUPT
# irq is a level that the host samples at any time, so it has no board clock.
# Its delay from the status register is bounded instead.
set_max_delay $core_async_bound_ns -ignore_clock_latency -to [get_ports irq]
# A level output has no hold requirement at the board.
set_false_path -hold -to [get_ports irq]

# RESETS
# Both resets are asynchronous to every clock. They are released through the
# reset synchronizers, or at the SPI request registers while spi_sclk is
# stopped, so only their delay is bounded.
set_max_delay $core_async_bound_ns -ignore_clock_latency -from [get_ports {rst_core_n rst_io_n}]
# Release is resolved by the synchronizers or comes with spi_sclk stopped,
# so removal is not timed against the pad clocks. Removal against test_clk
# stays timed where the tester's delays are read beside these.
set_false_path -hold -from [get_ports {rst_core_n rst_io_n}] -to [get_clocks {clk_core clk_io spi_sclk}]
