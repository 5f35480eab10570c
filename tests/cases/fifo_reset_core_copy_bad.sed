# The clk_io copy of the core reset is cleared by rst_io_n alone and takes two clk_io edges to assert
/u_sync_rst_core_io (/,/);/{
s/\.rst_n (rst_core_n)/.rst_n (rst_io_n)/
s/\.d     (1'b1)/.d     (rst_core_sync_n)/
}
