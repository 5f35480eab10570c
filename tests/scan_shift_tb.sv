// Scan shift through the four chains of a stitched netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  // PINS
  logic clk_core = 1'b0;
  logic clk_io = 1'b0;
  logic spi_sclk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_io_n = 1'b1;
  logic [15:0] in_data = 16'h0000;
  logic in_valid = 1'b0;
  wire in_ready;
  wire [15:0] out_data;
  wire out_valid;
  logic out_ready = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  localparam real TEST_PERIOD_NS = 50.0;      // 20 MHz
  localparam real DRIVE_NS = 10.0;            // scan_in changes after the rising edge
  localparam real STROBE_NS = 45.0;           // scan_out is read before the next one
  localparam int PATTERN_START = 16;
  localparam int PATTERN_BITS = 96;
  localparam int CHAINS = 4;

  int latency [CHAINS];
  bit invert [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int ones_seen [CHAINS];
  int cycles;

  // Stimulus of chain k in shift cycle c: zeros around a pattern of a walking
  // one, alternating bits and a chain-specific word, so that a chain of the
  // wrong length or a swapped chain shows.
  function automatic logic stimulus(int k, int c);
    int n;
    n = c - PATTERN_START;
    if (n < 0 || n >= PATTERN_BITS)
      return 1'b0;
    if (n < 32)
      return n == 4 + 3 * k;
    if (n < 64)
      return n[0] ^ k[0];
    return ((n * 7 + k * 13) % 5) < 2;
  endfunction

  // CLOCK
  initial begin
    forever begin
      #(TEST_PERIOD_NS / 2.0);
      test_clk = 1'b1;
      #(TEST_PERIOD_NS / 2.0);
      test_clk = 1'b0;
    end
  end

  // SHIFT AND COMPARE
  initial begin
    int most;
    bit ok;
    ok = 1'b1;
    most = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", k), latency[k])) begin
        $display("SCAN FAIL: no +latency%0d", k);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), invert[k]))
        invert[k] = 1'b0;
      most = latency[k] > most ? latency[k] : most;
      compared[k] = 0;
      mismatches[k] = 0;
      ones_seen[k] = 0;
    end
    cycles = PATTERN_START + PATTERN_BITS + most + 16;
    $display("scan shift: %0d cycles at %0.0f ns, latencies %0d %0d %0d %0d", cycles, TEST_PERIOD_NS,
             latency[0], latency[1], latency[2], latency[3]);

    @(posedge test_clk);
    for (int c = 0; c < cycles; c++) begin
      #(DRIVE_NS);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = stimulus(k, c);
      #(STROBE_NS - DRIVE_NS);
      for (int k = 0; k < CHAINS; k++) begin
        logic expected;
        if (c < latency[k])
          continue;
        expected = stimulus(k, c - latency[k]) ^ invert[k];
        compared[k]++;
        if (scan_out[k] === (1'b1 ^ invert[k]))
          ones_seen[k]++;
        if (scan_out[k] !== expected) begin
          mismatches[k]++;
          if (mismatches[k] <= 5)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", k, c, scan_out[k], expected);
        end
      end
      @(posedge test_clk);
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: latency %0d cycles, %0d cycles compared, %0d pattern ones seen, %0d mismatches",
               k, latency[k], compared[k], ones_seen[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] < PATTERN_START + PATTERN_BITS)
        ok = 1'b0;
    end
    if (ok)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
