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
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]
