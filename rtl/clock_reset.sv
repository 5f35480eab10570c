// Test clock selection and reset synchronizers for the three clock domains.
module clock_reset (
  input  logic clk_core_pad,
  input  logic clk_io_pad,
  input  logic spi_sclk_pad,
  input  logic test_clk,
  input  logic test_mode,
  input  logic rst_core_pad_n,
  input  logic rst_io_pad_n,

  output logic clk_core,
  output logic clk_io,
  output logic spi_sclk,

  output logic rst_core_n,
  output logic rst_io_n,
  output logic rst_io_core_n,    // rst_io_n as seen in clk_core
  output logic rst_core_io_n,    // rst_core_n as seen in clk_io
  output logic rst_spi_n
);

  logic rst_core_sync_n;
  logic rst_io_sync_n;
  logic rst_io_copy_n;
  logic rst_core_copy_n;

  // CLOCK ROOTS
  clock_mux u_mux_clk_core (
    .clk0   (clk_core_pad),
    .clk1   (test_clk),
    .select (test_mode),
    .clk    (clk_core)
  );

  clock_mux u_mux_clk_io (
    .clk0   (clk_io_pad),
    .clk1   (test_clk),
    .select (test_mode),
    .clk    (clk_io)
  );

  clock_mux u_mux_spi_sclk (
    .clk0   (spi_sclk_pad),
    .clk1   (test_clk),
    .select (test_mode),
    .clk    (spi_sclk)
  );

  // DOMAIN RESETS
  sync_cell #(.STAGES(2)) u_sync_rst_core (
    .clk   (clk_core),
    .rst_n (rst_core_pad_n),
    .d     (1'b1),
    .q     (rst_core_sync_n)
  );

  sync_cell #(.STAGES(2)) u_sync_rst_io (
    .clk   (clk_io),
    .rst_n (rst_io_pad_n),
    .d     (1'b1),
    .q     (rst_io_sync_n)
  );

  assign rst_core_n = test_mode ? rst_core_pad_n : rst_core_sync_n;
  assign rst_io_n = test_mode ? rst_io_pad_n : rst_io_sync_n;

  // RESET COPIES
  // The I/O reset is sampled as data in clk_core, so the core sides of the
  // FIFOs enter and leave reset on a core edge and the logic that reads them
  // never sees them change within a cycle. The chain is also cleared by the
  // core reset, which changes nothing for the FIFO side that uses it.
  sync_cell #(.STAGES(2)) u_sync_rst_io_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_io_sync_n),
    .q     (rst_io_copy_n)
  );

  // The core reset clears its clk_io copy at once, and the copy releases on
  // clk_io edges. The clk_io sides of the FIFOs therefore close at the fall
  // of rst_core_n together with the core sides, and never take or present a
  // word once the core side has been cleared.
  sync_cell #(.STAGES(2)) u_sync_rst_core_io (
    .clk   (clk_io),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (rst_core_copy_n)
  );

  assign rst_io_core_n = test_mode ? rst_io_pad_n : rst_io_copy_n;
  assign rst_core_io_n = test_mode ? rst_core_pad_n : rst_core_copy_n;

  // SPI REQUEST RESET
  // The pad reset is used without synchronizer because spi_sclk is stopped
  // whenever spi_cs_n is high, and the pad reset may only rise then.
  assign rst_spi_n = rst_core_pad_n;

endmodule
