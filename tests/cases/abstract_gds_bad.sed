# The spi_miso pin drawn on Metal4, where the GDS has no pin shape
/^  PIN spi_miso$/,/^  END spi_miso$/s/LAYER Metal5 ;/LAYER Metal4 ;/
