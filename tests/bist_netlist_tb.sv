// Memory BIST over SPI from idle, with the result of every macro read back.
`timescale 1ns / 1ps

module bist_netlist_tb;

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
  localparam real SPI_HALF_NS = 50.0;         // 10 MHz
  localparam real RESET_NS = 320.0;
  localparam real BIST_LIMIT_NS = 200000.0;   // the run takes about 5,200 core cycles
  localparam real IDLE_NS = 20000.0;

  // REGISTERS
  localparam bit [6:0] ADDR_ID = 7'h00;
  localparam bit [6:0] ADDR_COMMAND = 7'h02;
  localparam bit [6:0] ADDR_STATUS = 7'h03;
  localparam bit [6:0] ADDR_IRQ_STATUS = 7'h04;
  localparam bit [6:0] ADDR_BIST_RESULT = 7'h0C;
  localparam int BIST_BUSY = 5;
  localparam int BIST_DONE = 6;
  localparam int BIST_FAIL = 7;

  int errors = 0;
  bit miso_unknown = 1'b0;

  // CORE PERIOD
  // The core period has no default here, so that a run can only use the
  // period that make passes from the design's setting.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0)
      $fatal(1, "no core period: run with +period_ns=NS");
  end

  // CLOCKS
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

  // SPI FRAMES
  // Mode 0: the host changes MOSI while the clock is low and the chip
  // samples on the rising edge. Read data is taken just before the rising
  // edges of bits 9 to 24.
  task automatic spi_frame(input bit write, input bit [6:0] address, input bit [15:0] data, output bit [15:0] read_data);
    int bits;
    bit [24:0] frame;
    bits = write ? 24 : 25;
    frame = write ? {1'b1, address, data, 1'b0} : {1'b0, address, 17'h0};
    read_data = 16'h0000;
    spi_cs_n = 1'b0;
    for (int b = 0; b < bits; b++) begin
      spi_mosi = frame[24 - b];
      #(SPI_HALF_NS);
      if (!write && b >= 9) begin
        if ($isunknown(spi_miso))
          miso_unknown = 1'b1;
        read_data[24 - b] = spi_miso;
      end
      spi_sclk = 1'b1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SPI_HALF_NS);
  endtask

  task automatic reg_write(input bit [6:0] address, input bit [15:0] data);
    bit [15:0] unused;
    spi_frame(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input bit [6:0] address, output bit [15:0] data);
    spi_frame(1'b0, address, 16'h0000, data);
  endtask

  task automatic expect_bits(string name, bit [15:0] value, bit [15:0] mask, bit [15:0] wanted);
    if ((value & mask) !== wanted) begin
      errors++;
      $display("[%0.0f] %s = %h, expected %h under mask %h", $realtime, name, value, wanted, mask);
    end
  endtask

  // RUN
  initial begin
    bit [15:0] value;
    real start_ns;
    real busy_ns;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_io_n = 1'b1;
    #(2000.0);

    reg_read(ADDR_ID, value);
    expect_bits("ID", value, 16'hFFFF, 16'hE511);

    reg_write(ADDR_COMMAND, 16'h0001);
    start_ns = $realtime;
    busy_ns = start_ns;
    do begin
      #(5000.0);
      reg_read(ADDR_STATUS, value);
      if (value[BIST_BUSY])
        busy_ns = $realtime;
    end while (!value[BIST_DONE] && $realtime - start_ns < BIST_LIMIT_NS);
    $display("BIST ended %0.1f us after the start, STATUS %h", ($realtime - start_ns) / 1000.0, value);
    $display("FIGURE bist_start_ns %0.0f", start_ns);
    $display("FIGURE bist_end_ns %0.0f", busy_ns);
    expect_bits("STATUS", value, 16'h00E0, 16'h0040);

    reg_read(ADDR_BIST_RESULT, value);
    for (int macro = 0; macro < 8; macro++)
      $display("%s bank %0d: %s", macro < 4 ? "row" : "column", macro % 4, value[macro] ? "FAIL" : "pass");
    expect_bits("BIST_RESULT", value, 16'hFFFF, 16'h0000);

    reg_read(ADDR_IRQ_STATUS, value);
    expect_bits("IRQ_STATUS", value, 16'h0002, 16'h0002);

    // clocks running, no events and no SPI traffic
    #(2000.0);
    $display("FIGURE idle_start_ns %0.0f", $realtime);
    #(IDLE_NS);
    $display("FIGURE idle_end_ns %0.0f", $realtime);

    if (miso_unknown) begin
      errors++;
      $display("spi_miso was unknown in a read");
    end
    if (errors == 0)
      $display("BIST NETLIST PASS");
    else
      $display("BIST NETLIST FAIL");
    $finish;
  end

endmodule
