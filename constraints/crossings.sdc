# CLOCK CROSSINGS
# Every crossing between the pad clocks is a synchronizer, a Gray-coded FIFO
# pointer, or held data qualified by a synchronized toggle. Each is bounded
# below the core period, so that the bits of a pointer or held word reach
# their capture registers within one cycle of each other. None has a hold
# check.

# Input FIFO words and write pointer, output FIFO read pointer, reset copy
set_max_delay $core_async_bound_ns -ignore_clock_latency -from [get_clocks clk_io] -to [get_clocks clk_core]
# Asynchronous capture, no hold relation
set_false_path -hold -from [get_clocks clk_io] -to [get_clocks clk_core]

# Output FIFO words and write pointer, input FIFO read pointer, reset copy,
# and the core reset's clear of its copy in clk_io
set_max_delay $core_async_bound_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_io]
# Asynchronous capture, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_io]

# SPI request toggle with its held address and data
set_max_delay $core_async_bound_ns -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
# Asynchronous capture, no hold relation
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]

# Held read word into the SPI send shifter
set_max_delay $core_async_bound_ns -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
# Asynchronous capture, no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
