// Testbench of a run request applied while the last words of a load are still being taken.
`timescale 1ns / 1ps

module emerald_load_run_tb;

  // The core clock runs at 15.6 ns, where the core takes load words more
  // slowly than the host offers them, so they queue in the input FIFO and
  // the last one is written long after its take. The bench sets its own
  // period and ignores +period_ns.
  localparam real CORE_PERIOD_NS = 15.6;
  localparam real IO_HALF_NS = 10.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam real RESET_NS = 330.0;           // over 16 cycles of clk_io and of clk_core
  localparam real CLOSED_NS = 200.0;          // after the apply edge the port has closed, and the host stops
  localparam int WORDS = 8192;

  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h03;

  localparam logic [15:0] CONTROL_RUN = 16'h0001;
  localparam logic [15:0] CONTROL_LOAD = 16'h0002;

  localparam logic [15:0] STATUS_RUN = 16'h0009;        // run mode, WEIGHTS_VALID
  localparam logic [15:0] STATUS_REFUSED = 16'h0012;    // load mode, RUN_REFUSED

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
    $display("[%0.1f] ERROR load_run: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY load_run: %0d checks, %0d errors, ended at %0.0f ns", check_count, error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("load_run failed with %0d errors", error_count);
    end
    $finish;
  endfunction

  // CLOCKS
  // clk_core rises at CORE_PERIOD_NS / 2 and every period after that
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(IO_HALF_NS) clk_io = ~clk_io;

  // SPI HOST
  // A write is applied at the fourth rising clk_core edge after the
  // spi_sclk edge that samples bit 23.
  real bit23_ns = -1.0;

  function automatic real apply_edge_ns();
    real edges_before;
    edges_before = $ceil((bit23_ns - CORE_PERIOD_NS / 2.0) / CORE_PERIOD_NS + 1.0e-6);
    return CORE_PERIOD_NS / 2.0 + CORE_PERIOD_NS * (edges_before + 3.0);
  endfunction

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
      #(SCLK_HALF_NS) spi_sclk = 1'b1;
      if (b == 0)
        bit23_ns = $realtime;
      #(SCLK_HALF_NS) spi_sclk = 1'b0;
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
                             input string what, output logic [15:0] status);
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

  // LOAD STREAM
  // Words are offered back to back from 1 ns after a rising clk_io edge.
  // The host stops at the first edge without a take from CLOSED_NS after
  // the run request's apply edge on.
  int  taken = 0;
  real last_take_ns;

  function automatic logic [15:0] load_word(int n);
    return 16'(n * 16'h9E37 + 16'h0101);
  endfunction

  task automatic stream_load();
    taken = 0;
    @(posedge clk_io);
    #(1.0);
    while (taken < WORDS) begin
      in_data = load_word(taken);
      in_valid = 1'b1;
      @(posedge clk_io);
      if (in_ready === 1'b1) begin
        taken++;
        last_take_ns = $realtime;
      end else if (bit23_ns > 0.0 && $realtime > apply_edge_ns() + CLOSED_NS) begin
        break;
      end
      #(1.0);
    end
    #(1.0);
    in_valid = 1'b0;
  endtask

  // ONE CASE
  real latest_whole_ns = -1.0e9;
  bit  cut_seen = 1'b0;

  // After a core reset, load mode and a load at full rate. The run request's
  // frame starts when the given number of words is still to be taken, after
  // a further delay in picoseconds that moves its apply edge against clk_io.
  // A whole load must end in run mode, and a cut one in a refusal.
  task automatic load_then_run(input int remaining, input int delay_ps);
    logic [15:0] status;
    real offset_ns;
    string what;

    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    #(200.0);
    spi_write(ADDR_CONTROL, CONTROL_LOAD);
    wait_status(16'h000F, 16'h0002, 20000.0, "load mode after a core reset", status);

    bit23_ns = -1.0;
    fork
      stream_load();
      begin
        wait (taken >= WORDS - remaining);
        #(real'(delay_ps) / 1000.0);
        spi_write(ADDR_CONTROL, CONTROL_RUN);
      end
    join

    offset_ns = last_take_ns - apply_edge_ns();
    wait_status(16'h0004, 16'h0000, 50000.0, "run request carried out", status);
    check_count++;
    if (taken == WORDS && offset_ns > latest_whole_ns)
      latest_whole_ns = offset_ns;
    cut_seen |= taken < WORDS;
    if (taken == WORDS) begin
      what = $sformatf("load's last word taken %0.1f ns after the run request's apply edge", offset_ns);
      if (status !== STATUS_RUN)
        fail($sformatf("%s: STATUS 0x%04h, expected 0x%04h (run mode)", what, status, STATUS_RUN));
    end else begin
      what = $sformatf("load cut at word %0d by the run request", taken);
      if (status !== STATUS_REFUSED)
        fail($sformatf("%s: STATUS 0x%04h, expected 0x%04h (refused, WEIGHTS_VALID 0)", what, status,
                       STATUS_REFUSED));
    end
    $display("[%0.1f] load_run: %s, STATUS 0x%04h", $realtime, what, status);
  endtask

  // RUN
  // Each case gives the words still to be taken when the request's frame
  // starts, and a further delay. The first four take the last word 33.0,
  // 47.8, 62.6 and 88.6 ns after the apply edge, before in_ready falls, and
  // the last two leave one and three words untaken.
  localparam int CASES = 6;
  localparam int REMAINING [CASES] = '{80, 81, 81, 82, 82, 84};
  localparam int DELAY_PS [CASES] = '{8000, 16000, 0, 24000, 0, 0};

  initial begin
    #(RESET_NS);
    rst_io_n = 1'b1;
    for (int c = 0; c < CASES; c++)
      load_then_run(REMAINING[c], DELAY_PS[c]);
    check_count++;
    if (latest_whole_ns < 55.0 || !cut_seen)
      fail($sformatf("bench: the latest last word of a whole load came %0.1f ns after the apply edge%s",
                     latest_whole_ns, cut_seen ? "" : ", and no case cut a load"));
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(6000000.0);
    fail("watchdog after 6 ms");
    finish_run();
  end

endmodule
