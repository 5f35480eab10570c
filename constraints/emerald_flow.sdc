source constraints/clocks_func.sdc
source constraints/clocks_test.sdc

# test_mode and scan_en stay free here, so that placement, the clock tree and
# repair see the shift and capture paths beside the functional ones.
# test_clk meets the pad clocks only at the root clock muxes, which pass one
# or the other.
set_clock_groups -logically_exclusive -group [get_clocks test_clk] -group [get_clocks {clk_core clk_io spi_sclk}]

source constraints/boundary.sdc
source constraints/derate.sdc
source constraints/ports_func.sdc
source constraints/ports_scan.sdc
source constraints/ports_test.sdc
source constraints/crossings.sdc
