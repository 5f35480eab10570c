# The input FIFO's entry gates open in an I/O reset, so its first clk_io edge writes 0 into every entry
/u_gate (/,/);/s/\.rst_n       (rst_core_io_n)/.rst_n       (io_rst_n)/
