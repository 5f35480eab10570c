s/^set spi_host_edge {-clock spi_sclk -clock_fall}$/set spi_host_edge {-clock spi_sclk}/
