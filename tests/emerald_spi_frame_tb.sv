// Testbench of one SPI request per frame, with a frame held open past its last bit.
`timescale 1ns / 1ps

module emerald_spi_frame_tb;

  localparam real IO_PERIOD_NS = 20.0;
  localparam real SCLK_PERIOD_NS = 100.0;
  localparam logic [6:0] ADDR_COMMAND = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h04;
  localparam logic [6:0] ADDR_IRQ_MASK = 7'h05;
  localparam logic [15:0] IRQ_BIST_DONE = 16'h0002;
  localparam int STATUS_BIST_DONE = 6;
  localparam int BIST_CYCLES_MAX = 20000;     // about 5,200 core cycles a run
  localparam int WATCH_CYCLES = 400;          // far above the request's synchronizer and write

  real core_period_ns;

  // PINS
  logic        clk_core = 1'b0;
  logic        clk_io = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_io_n = 1'b0;
  logic [15:0] in_data = 16'h0000;
  logic        in_valid = 1'b0;
  logic        out_ready = 1'b1;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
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

  function automatic void fail(string message);
    error_count++;
    $display("[%0.1f] ERROR spi_frame: %s", $realtime, message);
  endfunction

  function automatic void expect_equal(string what, logic [15:0] seen, logic [15:0] wanted);
    check_count++;
    if (seen !== wanted)
      fail($sformatf("%s is %04h, expected %04h", what, seen, wanted));
  endfunction

  task automatic finish_run();
    $display("SUMMARY spi_frame: %0d checks, %0d errors, ended at %0.0f ns", check_count, error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("spi_frame failed with %0d errors", error_count);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("BENCH FAIL");
      $error("spi_frame: no +period_ns given");
      $finish;
    end
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  always #(IO_PERIOD_NS / 2.0) clk_io = ~clk_io;

  // SPI
  // The host changes spi_mosi while spi_sclk is low and the chip samples it
  // on the rising edge.
  task automatic sclk_pulse();
    #(SCLK_PERIOD_NS / 2.0) spi_sclk = 1'b1;
    #(SCLK_PERIOD_NS / 2.0) spi_sclk = 1'b0;
  endtask

  task automatic frame_open();
    spi_cs_n = 1'b0;
    #(SCLK_PERIOD_NS / 2.0);
  endtask

  task automatic frame_close();
    #(SCLK_PERIOD_NS / 2.0) spi_cs_n = 1'b1;
    #(2.0 * SCLK_PERIOD_NS);
  endtask

  task automatic frame_write_bits(logic [6:0] address, logic [15:0] data);
    logic [23:0] bits;
    bits = {1'b1, address, data};
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = bits[i];
      sclk_pulse();
    end
    spi_mosi = 1'b0;
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] data);
    frame_open();
    frame_write_bits(address, data);
    frame_close();
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] data);
    logic [7:0] head;
    head = {1'b0, address};
    frame_open();
    for (int i = 7; i >= 0; i--) begin
      spi_mosi = head[i];
      sclk_pulse();
    end
    spi_mosi = 1'b0;
    sclk_pulse();
    for (int i = 15; i >= 0; i--) begin
      #(SCLK_PERIOD_NS / 2.0) spi_sclk = 1'b1;
      data[i] = spi_miso;
      #(SCLK_PERIOD_NS / 2.0) spi_sclk = 1'b0;
    end
    frame_close();
  endtask

  // IRQ WATCH
  // A second request from the end of a frame would repeat the clearing write
  // and drop irq, whose status bit nothing else clears here.
  bit watch_irq = 1'b0;
  always @(posedge clk_core)
    if (watch_irq && irq !== 1'b1) begin
      fail("irq fell after the frame that cleared BIST_DONE ended, so the frame's end made a second request");
      watch_irq = 1'b0;
    end

  // SEQUENCE
  initial begin : run_sequence
    logic [15:0] value;
    int cycles;

    #(20.0 * IO_PERIOD_NS);
    rst_io_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (64) @(posedge clk_core);

    spi_write(ADDR_IRQ_MASK, IRQ_BIST_DONE);
    spi_read(ADDR_IRQ_MASK, value);
    expect_equal("IRQ_MASK", value, IRQ_BIST_DONE);

    // BIST runs while the next frame, a clearing write of BIST_DONE, is held
    // open past its last bit. Its request clears nothing, BIST then ends and
    // raises irq, and only then does the frame end.
    spi_write(ADDR_COMMAND, 16'h0001);
    frame_open();
    frame_write_bits(ADDR_IRQ_STATUS, IRQ_BIST_DONE);
    cycles = 0;
    while (irq !== 1'b1 && cycles < BIST_CYCLES_MAX) begin
      @(posedge clk_core);
      cycles++;
    end
    check_count++;
    if (irq !== 1'b1) begin
      fail($sformatf("irq not raised within %0d core cycles of the BIST start", BIST_CYCLES_MAX));
      finish_run();
    end
    repeat (WATCH_CYCLES) @(posedge clk_core);
    watch_irq = 1'b1;
    frame_close();
    repeat (WATCH_CYCLES) @(posedge clk_core);
    watch_irq = 1'b0;
    check_count++;

    spi_read(ADDR_IRQ_STATUS, value);
    expect_equal("IRQ_STATUS after the held frame", value, IRQ_BIST_DONE);
    spi_read(ADDR_STATUS, value);
    check_count++;
    if (value[STATUS_BIST_DONE] !== 1'b1)
      fail($sformatf("STATUS.BIST_DONE is 0 after the run (STATUS %04h)", value));

    // A clearing write in a frame that ends at once clears the bit and irq
    spi_write(ADDR_IRQ_STATUS, IRQ_BIST_DONE);
    repeat (WATCH_CYCLES) @(posedge clk_core);
    spi_read(ADDR_IRQ_STATUS, value);
    expect_equal("IRQ_STATUS after the clearing write", value, 16'h0000);
    check_count++;
    if (irq !== 1'b0)
      fail("irq still high after BIST_DONE was cleared");

    finish_run();
  end

  // WATCHDOG
  initial begin
    #2000000.0;
    fail("watchdog: the sequence did not end");
    finish_run();
  end

endmodule
