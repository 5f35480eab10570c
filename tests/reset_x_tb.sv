// Control outputs after both resets at their minimum length, from an unknown start.
`timescale 1ns / 1ps

module reset_x_tb;

  // PINS
  logic clk_core = 1'b0;
  logic clk_io = 1'b0;
  logic spi_sclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_io_n = 1'b0;
  logic [15:0] in_data = 16'h0000;
  logic in_valid = 1'b0;
  wire in_ready;
  wire [15:0] out_data;
  wire out_valid;
  logic out_ready = 1'b1;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;

  emerald_chip dut (
    .clk_core   (clk_core),
    .clk_io     (clk_io),
    .spi_sclk   (spi_sclk),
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
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  real core_period_ns;                        // +period_ns, the grade's core period
  localparam real IO_PERIOD_NS = 20.0;
  localparam real RESET_NS = 320.0;           // 16 cycles of clk_io, more than 16 of clk_core

  int core_cycles = 5000;
  bit released = 1'b0;
  int samples = 0;
  int unknown [4];
  real first_known [4];
  string names [4] = '{"in_ready", "out_valid", "spi_miso", "irq"};

  // CORE PERIOD
  // The core period has no default here, so that a run can only use the
  // period that make passes from the design's setting.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0)
      $fatal(1, "no core period: run with +period_ns=NS");
  end

  // CLOCKS
  // Unrelated phases, as the clocks are asynchronous
  initial begin
    #1.37;
    forever begin
      clk_core = 1'b1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #6.11;
    forever begin
      clk_io = 1'b1;
      #(IO_PERIOD_NS / 2.0);
      clk_io = 1'b0;
      #(IO_PERIOD_NS / 2.0);
    end
  end

  // SAMPLING
  function automatic void sample();
    logic [3:0] outputs;
    outputs = {irq, spi_miso, out_valid, in_ready};
    for (int n = 0; n < 4; n++) begin
      if (!$isunknown(outputs[n]) && first_known[n] < 0.0)
        first_known[n] = $realtime;
      if (released && $isunknown(outputs[n])) begin
        unknown[n]++;
        if (unknown[n] <= 3)
          $display("[%0.2f] %s is %b after reset", $realtime, names[n], outputs[n]);
      end
    end
    if (released && out_valid === 1'b1 && $isunknown(out_data)) begin
      unknown[1]++;
      $display("[%0.2f] out_data is %h while out_valid", $realtime, out_data);
    end
    if (released)
      samples++;
  endfunction

  always @(clk_core)
    sample();

  always @(clk_io)
    sample();

  // RESET AND RUN
  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    foreach (first_known[n]) begin
      first_known[n] = -1.0;
      unknown[n] = 0;
    end
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_io_n = 1'b1;
    released = 1'b1;
    $display("resets held %0.0f ns, released at %0.2f ns", RESET_NS, $realtime);
    #(core_cycles * core_period_ns);
    begin
      bit ok;
      ok = samples > 0;
      foreach (names[n]) begin
        $display("%s first known at %0.2f ns, unknown in %0d samples after release", names[n], first_known[n], unknown[n]);
        if (unknown[n] != 0 || first_known[n] < 0.0)
          ok = 1'b0;
      end
      $display("%0d samples over %0d core cycles", samples, core_cycles);
      if (ok)
        $display("RESET X PASS");
      else
        $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
