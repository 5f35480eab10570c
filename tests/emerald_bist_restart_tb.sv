// Testbench of STATUS from a BIST start until its run ends, with and without a drain to wait for.
`timescale 1ns / 1ps

module emerald_bist_restart_tb;

  localparam real IO_HALF_NS = 10.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam real RESET_NS = 330.0;           // over 16 cycles of clk_io and of clk_core
  localparam int WORDS = 8192;
  localparam int HELD_CYCLES = 3000;          // core cycles that the host holds the output port
  localparam real BIST_LIMIT_NS = 200000.0;   // a run takes about 5,200 core cycles

  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_COMMAND = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h06;
  localparam logic [6:0] ADDR_BIST_RESULT = 7'h0C;

  localparam logic [15:0] CONTROL_RUN = 16'h0001;
  localparam logic [15:0] CONTROL_LOAD = 16'h0002;
  localparam logic [15:0] BIST_START = 16'h0001;

  localparam logic [15:0] STATUS_RUN = 16'h0001;
  localparam logic [15:0] STATUS_WEIGHTS_VALID = 16'h0008;
  localparam logic [15:0] STATUS_BIST_BUSY = 16'h0020;
  localparam logic [15:0] STATUS_BIST_DONE = 16'h0040;
  localparam logic [15:0] STATUS_BIST_FAIL = 16'h0080;

  localparam logic [15:0] FAILED_BANKS = 16'h0024;  // row bank 2 and column bank 1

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
  bit finished = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("[%0.1f] ERROR bist_restart: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY bist_restart: %0d checks, %0d errors, ended at %0.0f ns", check_count, error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("bist_restart failed with %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void expect_equal(string what, logic [15:0] seen, logic [15:0] wanted);
    check_count++;
    if (seen !== wanted)
      fail($sformatf("%s is 0x%04h, expected 0x%04h", what, seen, wanted));
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("BENCH FAIL");
      $error("bist_restart: no +period_ns given");
      $finish;
    end
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  always #(IO_HALF_NS) clk_io = ~clk_io;

  // OUTPUT PORT
  int output_words = 0;

  always @(posedge clk_io)
    if (rst_core_n && rst_io_n && out_valid === 1'b1 && out_ready)
      output_words++;

  // SPI HOST
  task automatic sclk_pulse();
    #(SCLK_HALF_NS) spi_sclk = 1'b1;
    #(SCLK_HALF_NS) spi_sclk = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [23:0] bits;
    bits = {1'b1, address, data};
    spi_cs_n = 1'b0;
    #(SCLK_HALF_NS);
    for (int b = 23; b >= 0; b--) begin
      spi_mosi = bits[b];
      sclk_pulse();
    end
    spi_mosi = 1'b0;
    #(SCLK_HALF_NS) spi_cs_n = 1'b1;
    #(2.0 * SCLK_HALF_NS);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [7:0] head;
    head = {1'b0, address};
    spi_cs_n = 1'b0;
    #(SCLK_HALF_NS);
    for (int b = 7; b >= 0; b--) begin
      spi_mosi = head[b];
      sclk_pulse();
    end
    spi_mosi = 1'b0;
    sclk_pulse();
    for (int b = 15; b >= 0; b--) begin
      #(SCLK_HALF_NS) spi_sclk = 1'b1;
      data[b] = spi_miso;
      #(SCLK_HALF_NS) spi_sclk = 1'b0;
    end
    #(SCLK_HALF_NS) spi_cs_n = 1'b1;
    #(2.0 * SCLK_HALF_NS);
  endtask

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input real limit_ns,
                             input string what);
    logic [15:0] status;
    real give_up;
    give_up = $realtime + limit_ns;
    spi_read(ADDR_STATUS, status);
    while ((status & mask) !== value && $realtime < give_up)
      spi_read(ADDR_STATUS, status);
    check_count++;
    if ((status & mask) !== value) begin
      fail($sformatf("%s: STATUS is 0x%04h after %0.0f ns", what, status, limit_ns));
      finish_run();
    end
  endtask

  // INPUT PORT
  task automatic stream_words(input logic [15:0] words[$]);
    int n;
    n = 0;
    @(posedge clk_io);
    #(1.0);
    while (n < words.size()) begin
      in_data = words[n];
      in_valid = 1'b1;
      @(posedge clk_io);
      if (in_ready === 1'b1)
        n++;
      #(1.0);
    end
    in_valid = 1'b0;
  endtask

  // POLLING HOST
  // The host polls STATUS from the accepted write until BIST_DONE is 1, as
  // the integration notes do. Until then every read must show BIST_BUSY and
  // none of the last run's result, and the first read with BIST_DONE must
  // show the end of the new run.
  task automatic poll_bist(input string what);
    logic [15:0] status;
    logic [15:0] result;
    real give_up;
    int reads;
    give_up = $realtime + BIST_LIMIT_NS;
    reads = 0;
    spi_read(ADDR_STATUS, status);
    while (!status[6] && $realtime < give_up) begin
      reads++;
      expect_equal($sformatf("%s: STATUS BIST bits at read %0d while BIST is busy", what, reads),
                   status & (STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL), STATUS_BIST_BUSY);
      spi_read(ADDR_BIST_RESULT, result);
      expect_equal($sformatf("%s: BIST_RESULT while BIST is busy", what), result, 16'h0000);
      spi_read(ADDR_STATUS, status);
    end
    check_count++;
    if (reads == 0)
      fail($sformatf("%s: the first STATUS read after the BIST start is 0x%04h, with BIST_DONE of the last run", what,
                     status));
    expect_equal($sformatf("%s: STATUS at BIST_DONE", what), status, STATUS_BIST_DONE);
    spi_read(ADDR_BIST_RESULT, result);
    expect_equal($sformatf("%s: BIST_RESULT at BIST_DONE", what), result, 16'h0000);
  endtask

  // BIST BEHIND A DRAIN
  // A full load of 255 weights, and in run mode one input spike that fires
  // all 128 neurons while the host holds out_ready low. A BIST start then
  // waits for the drain, and STATUS and BIST_RESULT are read right after it
  // and after 3,000 core cycles, before out_ready rises and the drain and
  // the run end.
  task automatic start_behind_drain(input logic [15:0] last_result);
    logic [15:0] status;
    logic [15:0] result;
    logic [15:0] image[$];

    spi_write(ADDR_THRESHOLD, 16'd200);
    spi_write(ADDR_CONTROL, CONTROL_LOAD);
    wait_status(16'h0007, 16'h0002, 20000.0, "load mode");
    for (int n = 0; n < WORDS; n++)
      image.push_back(16'hFFFF);
    stream_words(image);
    wait_status(16'h000F, 16'h000A, 20000.0, "load complete");
    spi_write(ADDR_CONTROL, CONTROL_RUN);
    wait_status(16'h0007, 16'h0001, 20000.0, "run mode");
    spi_read(ADDR_STATUS, status);
    expect_equal("STATUS of the last run before the BIST start", status,
                 STATUS_RUN | STATUS_WEIGHTS_VALID | STATUS_BIST_DONE | (last_result != 0 ? STATUS_BIST_FAIL : 16'h0000));
    spi_read(ADDR_BIST_RESULT, result);
    expect_equal("BIST_RESULT of the last run before the BIST start", result, last_result);

    out_ready = 1'b0;
    output_words = 0;
    stream_words('{16'h0005});
    #(3000.0);
    check_count++;
    if (out_valid !== 1'b1)
      fail("no output word presented after the input spike");

    spi_write(ADDR_COMMAND, BIST_START);
    spi_read(ADDR_STATUS, status);
    expect_equal("STATUS right after a BIST start that waits for the drain", status,
                 STATUS_RUN | STATUS_WEIGHTS_VALID | STATUS_BIST_BUSY);
    spi_read(ADDR_BIST_RESULT, result);
    expect_equal("BIST_RESULT right after a BIST start that waits for the drain", result, 16'h0000);
    repeat (HELD_CYCLES) @(posedge clk_core);
    spi_read(ADDR_STATUS, status);
    expect_equal($sformatf("STATUS %0d core cycles after a BIST start that waits for the drain", HELD_CYCLES), status,
                 STATUS_RUN | STATUS_WEIGHTS_VALID | STATUS_BIST_BUSY);
    spi_read(ADDR_BIST_RESULT, result);
    expect_equal($sformatf("BIST_RESULT %0d core cycles after a BIST start that waits for the drain", HELD_CYCLES),
                 result, 16'h0000);
    check_count++;
    if (output_words != 0)
      fail($sformatf("%0d output words taken with out_ready low", output_words));

    out_ready = 1'b1;
    poll_bist("BIST after the drain");
    expect_equal("output words of the fired neurons", 16'(output_words), 16'd128);
  endtask

  // RUN
  // A first BIST run from reset, then a second one started in stop mode
  // with nothing to drain, and a third behind a drain. After a reset of
  // both domains a run with two stuck read data bits ends with fail bits,
  // and a start behind a drain must hide them at once. The stuck bits are
  // forced by hierarchical name, so that part runs only with STUCK_BITS
  // defined (make check-bist-restart); the sign-off's mutant builds
  // flatten the design.
  initial begin : run_sequence
    logic [15:0] status;
    logic [15:0] result;

    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_io_n = 1'b1;
    repeat (8) @(posedge clk_io);

    spi_write(ADDR_COMMAND, BIST_START);
    poll_bist("BIST from reset");

    spi_write(ADDR_COMMAND, BIST_START);
    poll_bist("BIST in stop mode");

    start_behind_drain(16'h0000);

`ifdef STUCK_BITS
    rst_core_n = 1'b0;
    rst_io_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_io_n = 1'b1;
    repeat (8) @(posedge clk_io);

    // Stuck bits in row bank 2 and column bank 1, for this run only. The
    // background pattern reads 0 at bit 5 and 1 at bit 60.
    force dut.u_core.u_bank_row2.u_sram.read_data[5] = 1'b1;
    force dut.u_core.u_bank_col1.u_sram.read_data[60] = 1'b0;
    spi_write(ADDR_COMMAND, BIST_START);
    wait_status(STATUS_BIST_DONE, STATUS_BIST_DONE, BIST_LIMIT_NS, "BIST with stuck bits");
    release dut.u_core.u_bank_row2.u_sram.read_data[5];
    release dut.u_core.u_bank_col1.u_sram.read_data[60];
    spi_read(ADDR_STATUS, status);
    expect_equal("STATUS at the end of BIST with stuck bits", status, STATUS_BIST_DONE | STATUS_BIST_FAIL);
    spi_read(ADDR_BIST_RESULT, result);
    expect_equal("BIST_RESULT at the end of BIST with stuck bits", result, FAILED_BANKS);

    start_behind_drain(FAILED_BANKS);
`endif

    finish_run();
  end

  // WATCHDOG
  initial begin
    #(2000000.0);
    fail("watchdog after 2 ms");
    finish_run();
  end

endmodule
