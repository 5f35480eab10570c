# CORE CLOCK
source constraints/core_period.tcl
create_clock -name clk_core -period $core_period_ns [get_ports clk_core]
set_clock_uncertainty -setup 0.255 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# EVENT PORT CLOCK
create_clock -name clk_io -period 20.0 [get_ports clk_io]
set_clock_uncertainty -setup 0.6 [get_clocks clk_io]
set_clock_uncertainty -hold 0.05 [get_clocks clk_io]

# SPI CLOCK
# The host may hold spi_sclk high for 45% to 55% of the period. The fall is
# put at 55%, the worst end for fall-to-rise setup (the MOSI and select ports)
# and rise-to-fall hold. The two checks that are worst at 45% take the other
# 10 ns as uncertainty of their edge pair, on top of the clock's own.
create_clock -name spi_sclk -period 100.0 -waveform {0.0 55.0} [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]
set_clock_uncertainty -setup 13.0 -rise_from [get_clocks spi_sclk] -fall_to [get_clocks spi_sclk]
set_clock_uncertainty -hold 10.05 -fall_from [get_clocks spi_sclk] -rise_to [get_clocks spi_sclk]
