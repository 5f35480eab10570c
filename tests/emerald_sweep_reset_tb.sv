// Testbench of the Emerald-STDP chip that compares core resets inside and outside a stamp sweep.
`timescale 1ns / 1ps

module emerald_sweep_reset_tb;

  // The core clock runs at 8.5 ns, within 1% of the specified period, so that
  // 340 ns holds a whole number of core and clk_io cycles. Every reset is
  // released on that grid, and each epoch then sees its clocks in the same
  // phase, so two epochs that follow the specification give equal outputs.
  localparam real CORE_HALF_NS = 4.25;
  localparam real IO_HALF_NS = 10.0;
  localparam real IO_OFFSET_NS = 1.3;
  localparam real SPI_HALF_NS = 50.0;
  localparam longint GRID_PS = 340000;
  localparam real RESET_NS = 340.0;           // at least 16 clk_io and 16 clk_core cycles

  localparam int LAP_CYCLES = 64;
  localparam int TICK_DIV = 2;                // 192 core cycles a tick
  localparam int SWEEP_CYCLES = 64;           // two stamp port cycles for each of 32 groups, idle
  localparam int WORDS = 8192;

  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h06;
  localparam logic [6:0] ADDR_AMPLITUDE = 7'h08;
  localparam logic [6:0] ADDR_TAU = 7'h09;
  localparam logic [6:0] ADDR_TICK_DIV = 7'h0A;
  localparam logic [6:0] ADDR_NOW = 7'h0B;

  localparam logic [15:0] CONTROL_LOAD = 16'h0006;  // load, LEARN_EN
  localparam logic [15:0] CONTROL_RUN = 16'h0005;   // run, LEARN_EN
  localparam logic [15:0] CONTROL_DUMP = 16'h0007;  // dump of the row view, LEARN_EN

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

  // CLOCKS
  always #(CORE_HALF_NS) clk_core = ~clk_core;

  initial begin
    #(IO_OFFSET_NS);
    forever #(IO_HALF_NS) clk_io = ~clk_io;
  end

  // CHECKS
  int error_count = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("[%0.1f] ERROR sweep_reset: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY sweep_reset: %0d errors, ended at %0.0f ns", error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("sweep_reset failed with %0d errors", error_count);
    end
    $finish;
  endfunction

  // TICK COUNTER
  // The bench follows the tick counter as the specification gives it. The
  // core leaves reset at the second rising edge after rst_core_n rises, a lap
  // ends at every 64th edge after that one, and a TICK_DIV write is applied at
  // the fourth edge after the SPI edge that samples its bit 23.
  int  start_countdown = 0;
  bit  core_running = 1'b0;
  int  edge_index = 0;
  int  divide_count = 0;
  int  tick_div = 255;
  int  tick_div_next = 0;
  int  apply_countdown = 0;
  int  model_now = 0;
  int  ticks_since_reset = 0;
  int  now_at_read = 0;
  event tick_seen;
  event lap_seen;

  always @(posedge clk_core) begin
    if (start_countdown > 0) begin
      start_countdown--;
      if (start_countdown == 0) begin
        core_running = 1'b1;
        edge_index = 0;
      end
    end else if (core_running) begin
      edge_index++;
      if (edge_index % LAP_CYCLES == 0) begin
        if (divide_count >= tick_div) begin
          model_now = (model_now + 1) % 256;
          ticks_since_reset++;
          divide_count = 0;
          -> tick_seen;
        end else begin
          divide_count++;
        end
        -> lap_seen;
      end
      if (apply_countdown > 0) begin
        apply_countdown--;
        if (apply_countdown == 0)
          tick_div = tick_div_next;
      end
    end
  end

  // OUTPUT PORT
  // out_ready stays high, so a word moves at every rising clk_io edge with
  // out_valid high. It is read at the falling edge before.
  logic [15:0] epoch_words[$];
  bit          recording = 1'b0;

  always @(negedge clk_io) begin
    if (recording && rst_core_n && rst_io_n && out_valid === 1'b1 && out_ready)
      epoch_words.push_back(out_data);
  end

  // SPI HOST
  task automatic spi_frame(input bit write, input logic [6:0] address, input logic [15:0] data,
                           output logic [15:0] read_data);
    logic [24:0] frame;
    int bits;
    bit tick_div_write;
    bits = write ? 24 : 25;
    frame = write ? {1'b1, address, data, 1'b0} : {1'b0, address, 17'h0};
    tick_div_write = write && address == ADDR_TICK_DIV;
    read_data = '0;
    spi_cs_n = 1'b0;
    for (int b = 0; b < bits; b++) begin
      spi_mosi = frame[24 - b];
      #(SPI_HALF_NS - 1.0);
      if (!write && b >= 9)
        read_data = {read_data[14:0], spi_miso};
      #(1.0);
      spi_sclk = 1'b1;
      if (b == 7)
        now_at_read = model_now;
      if (tick_div_write && b == 23) begin
        tick_div_next = data;
        apply_countdown = 4;
      end
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SPI_HALF_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_frame(1'b1, address, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame(1'b0, address, 16'h0, data);
  endtask

  // Polls a register until the masked bits match, for at most limit_ns
  task automatic wait_register(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] value,
                               input real limit_ns, input string what);
    logic [15:0] data;
    real give_up;
    give_up = $realtime + limit_ns;
    spi_read(address, data);
    while ((data & mask) !== value && $realtime < give_up)
      spi_read(address, data);
    if ((data & mask) !== value)
      fail($sformatf("%s: register 0x%02h reads 0x%04h after %0.0f ns", what, address, data, limit_ns));
  endtask

  // INPUT PORT
  // Words change after the rising edge and are offered until an edge takes them.
  task automatic send_word(input logic [15:0] word);
    in_data = word;
    in_valid = 1'b1;
    forever begin
      @(negedge clk_io);
      if (in_ready === 1'b1)
        break;
    end
    @(posedge clk_io);
    #(1.0);
    in_valid = 1'b0;
  endtask

  function automatic logic [7:0] load_weight(int i, int j);
    return 8'(32 + (i * 7 + j * 13) % 128);
  endfunction

  task automatic load_weights();
    int n;
    n = 0;
    in_data = {load_weight(0, 1), load_weight(0, 0)};
    in_valid = 1'b1;
    while (n < WORDS) begin
      @(negedge clk_io);
      if (in_ready === 1'b1) begin
        @(posedge clk_io);
        #(1.0);
        n++;
        in_data = {load_weight(n / 64, 2 * (n % 64) + 1), load_weight(n / 64, 2 * (n % 64))};
        in_valid = n < WORDS;
      end
    end
  endtask

  // RESETS
  // A core reset is asserted at a falling clk_core edge and released on the
  // 340 ns grid, also a falling clk_core edge.
  task automatic release_on_grid(input real earliest_ns);
    longint earliest_ps;
    longint release_ps;
    longint present_ps;
    real present_ns;
    real wait_ns;
    present_ns = $realtime;
    present_ps = longint'(present_ns * 1000.0);
    earliest_ps = longint'(earliest_ns * 1000.0);
    release_ps = ((earliest_ps + GRID_PS - 1) / GRID_PS) * GRID_PS;
    wait_ns = real'(release_ps - present_ps) / 1000.0;
    #(wait_ns);
    rst_core_n = 1'b1;
    rst_io_n = 1'b1;
    start_countdown = 2;
  endtask

  task automatic core_reset();
    real asserted_ns;
    @(negedge clk_core);
    asserted_ns = $realtime;
    rst_core_n = 1'b0;
    core_running = 1'b0;
    apply_countdown = 0;
    tick_div = 255;
    divide_count = 0;
    model_now = 0;
    ticks_since_reset = 0;
    release_on_grid(asserted_ns + RESET_NS);
  endtask

  // Waits for the tick at which now reaches a value with the given remainder
  // modulo 64, then for offset more core cycles
  task automatic wait_tick_phase(input int remainder, input int offset);
    do
      @(tick_seen);
    while (model_now % 64 != remainder);
    repeat (offset) @(posedge clk_core);
  endtask

  // EPOCH
  // The same sequence follows every reset. It sets a tick of 192 cycles and
  // waits in stop mode past the sweep at now = 64, which starts while the
  // core sleeps. A load and the learning walks follow, at now between 128
  // and 255, and a dump of the row view ends the epoch. Every output word is
  // kept.
  localparam int LEARN_WORDS = 7;
  localparam logic [15:0] LEARN_SEQUENCE [LEARN_WORDS] = '{
    16'h4003, 16'h0005, 16'h4003, 16'h0000, 16'h4046, 16'h007F, 16'h407F
  };

  task automatic run_epoch(input string name);
    logic [15:0] now_read;
    int teacher_words;

    epoch_words.delete();
    recording = 1'b1;

    // settings, with the TICK_DIV write placed well inside a lap
    repeat (4) @(lap_seen);
    #(2.0);
    spi_write(ADDR_TICK_DIV, 16'(TICK_DIV));
    spi_write(ADDR_THRESHOLD, 16'h0FFF);
    spi_write(ADDR_AMPLITUDE, 16'h8080);
    spi_write(ADDR_TAU, 16'h0066);

    // idle through the first sweep
    while (ticks_since_reset < 66)
      @(tick_seen);

    spi_write(ADDR_CONTROL, CONTROL_LOAD);
    load_weights();
    wait_register(ADDR_STATUS, 16'h000F, 16'h000A, 20000.0, {name, " load"});

    spi_write(ADDR_CONTROL, CONTROL_RUN);
    wait_register(ADDR_STATUS, 16'h0007, 16'h0001, 20000.0, {name, " run mode"});

    // the bench's tick count must agree with NOW before it is trusted
    spi_read(ADDR_NOW, now_read);
    if (now_read[7:0] != 8'(now_at_read) && now_read[7:0] != 8'(now_at_read + 1))
      fail($sformatf("%s: NOW reads %0d, the bench counts %0d", name, now_read[7:0], now_at_read));
    if (ticks_since_reset < 130 || ticks_since_reset > 240)
      fail($sformatf("%s: learning would start at tick %0d, outside 130 to 240", name, ticks_since_reset));

    foreach (LEARN_SEQUENCE[w]) begin
      send_word(LEARN_SEQUENCE[w]);
      #(1000.0);
    end

    spi_write(ADDR_CONTROL, CONTROL_DUMP);
    teacher_words = 0;
    foreach (LEARN_SEQUENCE[w])
      teacher_words += LEARN_SEQUENCE[w][15:14] == 2'b01;
    begin
      real give_up;
      give_up = $realtime + 250000.0;
      while (epoch_words.size() < teacher_words + WORDS && $realtime < give_up)
        #(1000.0);
    end
    #(2000.0);
    recording = 1'b0;

    if (epoch_words.size() != teacher_words + WORDS)
      fail($sformatf("%s: %0d output words, expected %0d spike words and %0d dump words",
                     name, epoch_words.size(), teacher_words, WORDS));
    for (int w = 0; w < teacher_words && w < epoch_words.size(); w++)
      if (epoch_words[w][14:7] < 8'd128)
        fail($sformatf("%s: spike word 0x%04h has now below 128", name, epoch_words[w]));
    $display("[%0.1f] sweep_reset: %s ended at tick %0d with %0d output words", $realtime, name,
             ticks_since_reset, epoch_words.size());
  endtask

  // COMPARISON
  logic [15:0] reference_words[$];
  string       reference_name;

  task automatic compare_epoch(input string name);
    int differ;
    int shown;
    differ = 0;
    shown = 0;
    if (epoch_words.size() != reference_words.size())
      fail($sformatf("%s gives %0d output words, %s %0d", name, epoch_words.size(), reference_name,
                     reference_words.size()));
    for (int w = 0; w < epoch_words.size() && w < reference_words.size(); w++) begin
      if (epoch_words[w] !== reference_words[w]) begin
        differ++;
        if (shown < 4) begin
          shown++;
          fail($sformatf("%s output word %0d is 0x%04h, %s gave 0x%04h", name, w, epoch_words[w],
                         reference_name, reference_words[w]));
        end
      end
    end
    if (differ > 0)
      fail($sformatf("%s: %0d output words differ from %s", name, differ, reference_name));
    else
      $display("[%0.1f] sweep_reset: %s equals %s", $realtime, name, reference_name);
  endtask

  // RUN
  // The epoch after a core reset between two sweeps must equal the one after
  // power-up, and is the reference. Each later epoch follows a core reset
  // inside the sweep at a multiple of 64 ticks, at a quarter, half and three
  // quarters of its idle length.
  initial begin
    #(RESET_NS);
    release_on_grid($realtime);
    run_epoch("power-up");
    reference_words = epoch_words;
    reference_name = "power-up";

    wait_tick_phase(32, 0);
    core_reset();
    run_epoch("reset between sweeps");
    compare_epoch("reset between sweeps");
    reference_words = epoch_words;
    reference_name = "reset between sweeps";

    for (int quarter = 1; quarter <= 3; quarter++) begin
      string name;
      name = $sformatf("reset %0d cycles into a sweep", quarter * SWEEP_CYCLES / 4);
      wait_tick_phase(0, quarter * SWEEP_CYCLES / 4);
      core_reset();
      run_epoch(name);
      compare_epoch(name);
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(4000000.0);
    fail("watchdog after 4 ms");
    finish_run();
  end

endmodule
