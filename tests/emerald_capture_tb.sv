// Testbench of the Emerald-STDP chip in capture mode, with test_clk as the only clock.
`timescale 1ns / 1ps

module emerald_capture_tb;

  localparam real TEST_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 16;
  localparam int OPEN_CYCLES = 400;           // mode request until in_ready, far above the drain
  localparam int FIFO_DEPTH = 16;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [15:0] CONTROL_LOAD = 16'h0002;

  // PINS
  // The functional clock pads stay low, so nothing can run unless test_mode
  // selects test_clk for every domain.
  logic        clk_core = 1'b0;
  logic        clk_io = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_core_n = 1'b0;               // asserted from power-up
  logic        rst_io_n = 1'b0;
  logic [15:0] in_data = 16'h0000;
  logic        in_valid = 1'b0;
  logic        out_ready = 1'b1;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'h0;

  wire         in_ready;
  wire [15:0]  out_data;
  wire         out_valid;
  wire         spi_miso;
  wire         irq;
  wire [3:0]   scan_out;

  emerald_chip dut (
    .clk_core   (clk_core),
    .clk_io     (clk_io),
    .spi_sclk   (spi_sclk),
    .test_clk   (test_clk),
    .rst_core_n (rst_core_n),
    .rst_io_n   (rst_io_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECKS
  int error_count = 0;
  int check_count = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("[%0.1f] ERROR capture: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY capture: %0d checks, %0d errors, ended at %0.0f ns", check_count, error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("capture failed with %0d errors", error_count);
    end
    $finish;
  endfunction

  // Outputs that hold in stop mode with no traffic, sampled before each rising edge
  function automatic void check_quiet_outputs(bit port_may_open);
    check_count++;
    if (in_ready !== 1'b0 && !(port_may_open && in_ready === 1'b1))
      fail($sformatf("in_ready %b while the input port is closed", in_ready));
    if (out_valid !== 1'b0)
      fail($sformatf("out_valid %b with nothing queued", out_valid));
    if (irq !== 1'b0)
      fail($sformatf("irq %b with IRQ_MASK at 0", irq));
    if (spi_miso !== 1'b0)
      fail($sformatf("spi_miso %b outside a read", spi_miso));
  endfunction

  // TEST CLOCK
  // The run gives every edge itself, so a frame can start on a known edge
  task automatic test_cycles(input int count, input bit port_may_open);
    repeat (count) begin
      check_quiet_outputs(port_may_open);
      test_clk = 1'b1;
      #(TEST_PERIOD_NS / 2.0);
      test_clk = 1'b0;
      #(TEST_PERIOD_NS / 2.0);
    end
  endtask

  // A write frame with test_clk as the SPI clock. Data changes in the low
  // half, so each bit is stable at its rising edge.
  task automatic spi_write(input logic [6:0] addr, input logic [15:0] data);
    logic [23:0] frame;
    frame = {1'b1, addr, data};
    spi_cs_n = 1'b0;
    for (int b = 23; b >= 0; b--) begin
      spi_mosi = frame[b];
      #(TEST_PERIOD_NS / 2.0);
      check_quiet_outputs(1'b0);
      test_clk = 1'b1;
      #(TEST_PERIOD_NS / 2.0);
      test_clk = 1'b0;
    end
    #(TEST_PERIOD_NS / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(TEST_PERIOD_NS / 2.0);
  endtask

  // RUN
  task automatic run_capture();
    int waited;
    int taken;

    // Both resets are low from power-up, so they never fall and every
    // register must take its reset value from test_clk edges. Outputs are
    // judged from the fourth edge on, once the reset has acted.
    #(TEST_PERIOD_NS / 2.0);
    repeat (4) begin
      test_clk = 1'b1;
      #(TEST_PERIOD_NS / 2.0);
      test_clk = 1'b0;
      #(TEST_PERIOD_NS / 2.0);
    end
    test_cycles(RESET_CYCLES - 4, 1'b0);
    rst_core_n = 1'b1;
    rst_io_n = 1'b1;
    #(TEST_PERIOD_NS);

    // A write of CONTROL requests load mode, which opens the input port.
    // The frame starts on the first test_clk edge after the resets, because
    // in test_mode the frame logic may count from the core reset instead of
    // the fall of spi_cs_n. Stop mode keeps the port closed until then.
    spi_write(ADDR_CONTROL, CONTROL_LOAD);
    waited = 0;
    while (in_ready !== 1'b1 && waited < OPEN_CYCLES) begin
      test_cycles(1, 1'b1);
      waited++;
    end
    if (in_ready !== 1'b1)
      fail($sformatf("in_ready still %b %0d test_clk cycles after load mode was requested", in_ready, waited));
    else
      $display("[%0.1f] capture: input port open %0d test_clk cycles after the request", $realtime, waited);

    // Load words are taken at the port, and nothing leaves the output port.
    // More words are taken than the input FIFO holds, so the core is
    // writing them.
    taken = 0;
    for (int cycle = 0; cycle < 60; cycle++) begin
      in_valid = 1'b1;
      in_data = 16'(16'h1357 * (taken + 1));
      check_count++;
      if (out_valid !== 1'b0)
        fail("out_valid in load mode");
      if (in_ready === 1'b1)
        taken++;
      test_clk = 1'b1;
      #(TEST_PERIOD_NS / 2.0);
      test_clk = 1'b0;
      #(TEST_PERIOD_NS / 2.0);
    end
    in_valid = 1'b0;
    if (taken <= FIFO_DEPTH)
      fail($sformatf("only %0d load words taken in 60 test_clk cycles", taken));

    // with its synchronizer bypassed, the io reset closes the port at once
    rst_io_n = 1'b0;
    #(1.0);
    check_count++;
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("in_ready %b and out_valid %b while rst_io_n is low", in_ready, out_valid));
    test_cycles(RESET_CYCLES, 1'b0);
    rst_io_n = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #(200000.0);
    fail("watchdog after 200 us");
    finish_run();
  end

  initial begin
    run_capture();
    finish_run();
  end

endmodule
