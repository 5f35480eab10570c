// Testbench of a reset of one clock domain at the event FIFOs, in every mode that moves words.
`timescale 1ns / 1ps

module emerald_fifo_reset_tb;

  localparam real IO_HALF_NS = 10.0;
  localparam real SCLK_HALF_NS = 50.0;
  localparam real RESET_NS = 330.0;           // over 16 cycles of clk_io and of clk_core
  localparam real EDGE_MARGIN_NS = 0.1;       // keeps a reset edge off every clock edge
  localparam int WORDS = 8192;
  localparam int ERRORS_SHOWN = 200;

  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h06;
  localparam logic [6:0] ADDR_LEAK = 7'h07;
  localparam logic [6:0] ADDR_TICK_DIV = 7'h0A;

  localparam logic [15:0] CONTROL_STOP = 16'h0000;
  localparam logic [15:0] CONTROL_RUN = 16'h0001;   // LEARN_EN 0, so the weights never change
  localparam logic [15:0] CONTROL_LOAD = 16'h0002;
  localparam logic [15:0] CONTROL_DUMP = 16'h0003;  // row view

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
  string stage = "power-up";
  string case_name = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("[%0.1f] ERROR fifo_reset: %s: %s%s", $realtime, stage, message, case_name);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY fifo_reset: %0d checks, %0d errors, ended at %0.0f ns", check_count, error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("fifo_reset failed with %0d errors", error_count);
    end
    $finish;
  endfunction

  // CLOCKS
  // clk_io can be shifted against clk_core by one longer low phase, so that
  // later cases see other phases of the two clocks.
  real io_shift_ns = 0.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("BENCH FAIL");
      $error("fifo_reset: no +period_ns given");
      $finish;
    end
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    forever begin
      #(IO_HALF_NS + io_shift_ns);
      io_shift_ns = 0.0;
      clk_io = 1'b1;
      #(IO_HALF_NS);
      clk_io = 1'b0;
    end
  end

  // WEIGHT IMAGE
  // W[i][i] is 255 and every other weight 1 to 8, so no dump word is 0x0000,
  // an input spike for i fires neuron i alone, and with LEAK at 255 and a
  // tick every 64 cycles no other membrane comes near THRESHOLD.
  function automatic logic [7:0] weight(int i, int j);
    return (i == j) ? 8'd255 : 8'(1 + (i * 7 + j * 13) % 8);
  endfunction

  function automatic logic [15:0] image_word(int n);
    return {weight(n / 64, 2 * (n % 64) + 1), weight(n / 64, 2 * (n % 64))};
  endfunction

  // WHAT THE HOST EXPECTS
  // In run mode every word taken asks for one output word of its neuron, in
  // order. A word may be lost only when a reset falls after its take. In
  // dump mode the words come in image order. In load mode the words taken
  // are kept for the dump that checks them.
  typedef enum {EXPECT_NONE, EXPECT_RUN, EXPECT_DUMP, EXPECT_ANY} expect_kind;

  typedef struct {
    int  neuron;
    real taken_ns;
  } asked_word;

  expect_kind  expecting = EXPECT_NONE;
  asked_word   asked[$];
  int          dump_count = 0;
  logic [15:0] load_sent[$];
  logic [15:0] collected[$];
  bit          keep_load = 1'b0;
  int          words_taken = 0;
  real         last_fall_ns = -1.0;

  always @(negedge rst_core_n) last_fall_ns = $realtime;
  always @(negedge rst_io_n) last_fall_ns = $realtime;

  function automatic void word_taken(logic [15:0] word);
    words_taken++;
    if (expecting == EXPECT_RUN)
      asked.push_back('{int'(word[6:0]), $realtime});
    if (keep_load)
      load_sent.push_back(word);
  endfunction

  function automatic void output_taken(logic [15:0] word);
    int match;
    check_count++;
    case (expecting)
      EXPECT_RUN: begin
        match = -1;
        foreach (asked[k])
          if (asked[k].neuron == int'(word[6:0])) begin
            match = k;
            break;
          end
        if (word[15] !== 1'b0 || match < 0) begin
          fail($sformatf("the host took 0x%04h, a spike of neuron %0d that no word taken asked for", word, word[6:0]));
        end else begin
          for (int k = 0; k < match; k++)
            if (asked[k].taken_ns > last_fall_ns)
              fail($sformatf("the word for neuron %0d taken at %0.1f ns was passed over with no reset after it",
                             asked[k].neuron, asked[k].taken_ns));
          repeat (match + 1)
            void'(asked.pop_front());
        end
      end
      EXPECT_DUMP: begin
        if (dump_count >= WORDS)
          fail($sformatf("the host took 0x%04h after the last dump word", word));
        else if (word !== image_word(dump_count))
          fail($sformatf("dump word %0d is 0x%04h, expected 0x%04h", dump_count, word, image_word(dump_count)));
        dump_count++;
      end
      EXPECT_ANY:
        collected.push_back(word);
      default:
        fail($sformatf("the host took 0x%04h with no output word queued", word));
    endcase
  endfunction

  // Every word still owed must have been taken before a reset fell
  task automatic close_run_case();
    foreach (asked[k])
      if (asked[k].taken_ns > last_fall_ns)
        fail($sformatf("the word for neuron %0d taken at %0.1f ns gave no output word", asked[k].neuron,
                       asked[k].taken_ns));
    asked.delete();
  endtask

  // PORT WATCH
  // Sampled at each rising clk_io edge before the chip's flops move. While
  // either reset is low no word may move either way, and a word presented
  // with out_ready low must stay until it is taken or a reset falls.
  bit          watching = 1'b0;
  logic        held = 1'b0;
  logic [15:0] held_data;
  real         held_ns;

  always @(posedge clk_io) begin
    if (watching) begin
      if (!rst_core_n || !rst_io_n) begin
        check_count++;
        if (in_ready !== 1'b0)
          fail($sformatf("in_ready is %b at a clk_io edge %0.1f ns after rst_%s_n fell", in_ready,
                         $realtime - last_fall_ns, rst_core_n ? "io" : "core"));
        if (out_valid !== 1'b0)
          fail($sformatf("out_valid is %b (out_data 0x%04h) at a clk_io edge %0.1f ns after rst_%s_n fell",
                         out_valid, out_data, $realtime - last_fall_ns, rst_core_n ? "io" : "core"));
      end else if (in_ready !== 1'b0 && in_ready !== 1'b1 || out_valid !== 1'b0 && out_valid !== 1'b1) begin
        fail($sformatf("in_ready %b, out_valid %b out of reset", in_ready, out_valid));
      end
      // a reset may drop out_valid, but never change a word that stays presented
      if (held) begin
        check_count++;
        if (out_valid === 1'b1 && out_data !== held_data)
          fail($sformatf("out_data changed from 0x%04h to 0x%04h with out_valid high and out_ready low", held_data,
                         out_data));
        else if (out_valid !== 1'b1 && last_fall_ns < held_ns && rst_core_n && rst_io_n)
          fail($sformatf("out_valid fell under 0x%04h with out_ready low and no reset", held_data));
      end
      if (in_valid && in_ready === 1'b1)
        word_taken(in_data);
      if (out_valid === 1'b1 && out_ready)
        output_taken(out_data);
      held = out_valid === 1'b1 && !out_ready;
      held_data = out_data;
      held_ns = $realtime;
    end
  end

  // Both ports close as either reset falls, before the next clk_io edge
  always @(negedge rst_core_n or negedge rst_io_n) begin
    #(0.5);
    if (watching) begin
      check_count++;
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in_ready %b, out_valid %b 0.5 ns after rst_%s_n fell", in_ready, out_valid,
                       rst_core_n ? "io" : "core"));
    end
  end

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
  // Words change 1 ns after a rising edge. The watch sees each take.
  task automatic send_word(input logic [15:0] word, output real taken_ns);
    @(posedge clk_io);
    #(1.0);
    in_data = word;
    in_valid = 1'b1;
    do
      @(posedge clk_io);
    while (in_ready !== 1'b1);
    taken_ns = $realtime;
    #(1.0);
    in_valid = 1'b0;
  endtask

  // Offers the words back to back until every one has been taken, or until
  // stream_stop is set
  bit stream_stop = 1'b0;

  task automatic stream_words(input logic [15:0] words[$]);
    int n;
    n = 0;
    stream_stop = 1'b0;
    @(posedge clk_io);
    #(1.0);
    while (n < words.size() && !stream_stop) begin
      in_data = words[n];
      in_valid = 1'b1;
      @(posedge clk_io);
      if (in_ready === 1'b1)
        n++;
      #(1.0);
    end
    in_valid = 1'b0;
  endtask

  // RESETS
  task automatic io_reset();
    rst_io_n = 1'b0;
    #(RESET_NS);
    rst_io_n = 1'b1;
  endtask

  task automatic core_reset();
    rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_words(input int count, input real limit_ns);
    real give_up;
    give_up = $realtime + limit_ns;
    while (dump_count < count && $realtime < give_up)
      @(posedge clk_io);
    check_count++;
    if (dump_count < count) begin
      fail($sformatf("%0d dump words after %0.0f ns, expected %0d", dump_count, limit_ns, count));
      finish_run();
    end
  endtask

  // SET-UP
  task automatic bring_up();
    logic [15:0] image[$];
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_io_n = 1'b1;
    repeat (8) @(posedge clk_io);
    watching = 1'b1;

    spi_write(ADDR_THRESHOLD, 16'd200);
    spi_write(ADDR_LEAK, 16'd255);
    spi_write(ADDR_TICK_DIV, 16'd0);
    spi_write(ADDR_CONTROL, CONTROL_LOAD);
    wait_status(16'h0007, 16'h0002, 20000.0, "load mode");
    for (int n = 0; n < WORDS; n++)
      image.push_back(image_word(n));
    stream_words(image);
    wait_status(16'h000F, 16'h000A, 20000.0, "load complete");
    spi_write(ADDR_CONTROL, CONTROL_RUN);
    wait_status(16'h0007, 16'h0001, 20000.0, "run mode");
  endtask

  // RST_IO_N AFTER ONE WORD
  // One input spike or teacher word, then rst_io_n a swept time after the
  // clk_io edge that takes it, over three phases of clk_io against clk_core.
  // The word must give its own neuron's spike word or nothing.
  task automatic io_reset_after_word();
    real taken_ns;
    int case_index;
    int neuron;
    logic [15:0] word;
    case_index = 0;
    stage = "rst_io_n after one word";
    expecting = EXPECT_RUN;
    for (int phase = 0; phase < 3; phase++) begin
      io_shift_ns = 2.9 * real'(phase);
      for (int step = 0; step <= 28; step++) begin
        case_index++;
        neuron = 1 + (case_index * 37) % 127;
        word = {1'b0, case_index % 2 == 0, 7'd0, 7'(neuron)};
        case_name = $sformatf(" (%0.2f core cycles after the take, phase %0d)", 0.5 + 0.25 * real'(step), phase);
        send_word(word, taken_ns);
        #(taken_ns + (0.5 + 0.25 * real'(step)) * core_period_ns + EDGE_MARGIN_NS - $realtime);
        io_reset();
        #(1500.0);
        close_run_case();
      end
    end
  endtask

  // RST_IO_N WHILE THE CORE TAKES QUEUED WORDS
  // Twenty input spikes queue behind the walks, and rst_io_n falls while the
  // core takes them. In every other case out_ready is low across the reset,
  // so that the output FIFO is full and a word is held at the port.
  task automatic io_reset_in_queue();
    logic [15:0] words[$];
    stage = "rst_io_n in a queue of 20 words";
    expecting = EXPECT_RUN;
    for (int burst = 0; burst < 8; burst++) begin
      case_name = $sformatf(" (burst %0d)", burst);
      words.delete();
      for (int w = 0; w < 20; w++)
        words.push_back({9'd0, 7'(1 + (burst * 20 + w * 3) % 127)});
      out_ready = burst % 2 == 0;
      fork
        stream_words(words);
        begin
          #(300.0 + 170.0 * real'(burst) + 1.3 * real'(burst) + EDGE_MARGIN_NS);
          io_reset();
        end
      join
      #(200.0);
      out_ready = 1'b1;
      #(6000.0);
      close_run_case();
    end
  endtask

  // RST_CORE_N IN RUN MODE
  // Output words are flowing when the core reset falls. It clears
  // WEIGHTS_VALID, so this is the last case in run mode.
  task automatic core_reset_in_run();
    logic [15:0] words[$];
    stage = "rst_core_n while spike words flow";
    case_name = "";
    for (int w = 0; w < 16; w++)
      words.push_back({9'd0, 7'(127 - w * 5)});
    fork
      stream_words(words);
      begin
        #(900.0 + EDGE_MARGIN_NS);
        core_reset();
        stream_stop = 1'b1;
      end
    join
    #(2000.0);
    asked.delete();
    expecting = EXPECT_NONE;
  endtask

  // RST_CORE_N IN A DUMP
  // The core reset falls after a swept number of dump words and a swept
  // offset from a clk_io edge, in one case of three with out_ready low for
  // the last edges before it. No dump word may follow the fall.
  task automatic core_reset_in_dump();
    stage = "rst_core_n in a dump";
    for (int dump_case = 0; dump_case < 12; dump_case++) begin
      case_name = $sformatf(" (case %0d)", dump_case);
      dump_count = 0;
      expecting = EXPECT_DUMP;
      spi_write(ADDR_CONTROL, CONTROL_DUMP);
      wait_words(20 + 3 * dump_case, 20000.0);
      if (dump_case % 3 == 2) begin
        #(1.0);
        out_ready = 1'b0;
        repeat (2) @(posedge clk_io);
      end
      #(1.0 + 1.7 * real'(dump_case) + EDGE_MARGIN_NS);
      core_reset();
      out_ready = 1'b1;
      #(500.0);
      expecting = EXPECT_NONE;
      #(1000.0);
    end
  endtask

  // RST_CORE_N IN A LOAD
  // The host offers a load word at every clk_io edge. The words are the
  // image itself, so the weights stay as they were.
  task automatic core_reset_in_load();
    logic [15:0] image[$];
    for (int n = 0; n < 400; n++)
      image.push_back(image_word(n));
    stage = "rst_core_n in a load";
    for (int load_case = 0; load_case < 6; load_case++) begin
      case_name = $sformatf(" (case %0d)", load_case);
      spi_write(ADDR_CONTROL, CONTROL_LOAD);
      wait_status(16'h0007, 16'h0002, 20000.0, "load mode");
      fork
        stream_words(image);
        begin
          #(600.0 + 3.3 * real'(load_case) + EDGE_MARGIN_NS);
          core_reset();
          stream_stop = 1'b1;
        end
      join
      #(1000.0);
    end
  endtask

  // RST_IO_N IN A LOAD
  // Load words that the image does not hold, with rst_io_n a swept time
  // after a take. A dump then shows what was written: each word taken in
  // order, less any lost at a reset, and after them the image.
  task automatic io_reset_in_load();
    real taken_ns;
    logic [15:0] dumped[$];
    int next_sent;
    int found;
    bit in_region;

    stage = "rst_io_n in a load";
    case_name = "";
    spi_write(ADDR_CONTROL, CONTROL_LOAD);
    wait_status(16'h0007, 16'h0002, 20000.0, "load mode");
    load_sent.delete();
    keep_load = 1'b1;
    for (int reset_case = 0; reset_case < 36; reset_case++) begin
      if (reset_case % 12 == 0)
        io_shift_ns = 2.9;
      for (int w = 0; w < 3; w++)
        send_word(16'h8000 | 16'(words_taken % 4096), taken_ns);
      #(taken_ns + (1.0 + 0.25 * real'(reset_case % 12)) * core_period_ns + EDGE_MARGIN_NS - $realtime);
      io_reset();
      #(400.0);
    end
    for (int w = 0; w < 12; w++)
      send_word(16'h8000 | 16'(words_taken % 4096), taken_ns);
    keep_load = 1'b0;

    stage = "dump after rst_io_n in a load";
    collected.delete();
    expecting = EXPECT_ANY;
    spi_write(ADDR_CONTROL, CONTROL_DUMP);
    while (collected.size() < 256)
      @(posedge clk_io);
    spi_write(ADDR_CONTROL, CONTROL_STOP);
    wait_status(16'h0007, 16'h0000, 400000.0, "stop mode after the dump");
    expecting = EXPECT_NONE;
    dumped = collected;

    next_sent = 0;
    in_region = 1'b1;
    $display("[%0.1f] fifo_reset: %0d load words taken, dump checked over %0d words", $realtime, load_sent.size(),
             dumped.size());
    foreach (dumped[n]) begin
      check_count++;
      found = -1;
      for (int k = next_sent; k < load_sent.size(); k++)
        if (load_sent[k] === dumped[n]) begin
          found = k;
          break;
        end
      if (in_region && found >= 0) begin
        next_sent = found + 1;
      end else if (dumped[n] === image_word(n)) begin
        in_region = 1'b0;
      end else begin
        fail($sformatf("dump word %0d is 0x%04h, neither a load word taken in order nor the image's 0x%04h", n,
                       dumped[n], image_word(n)));
      end
    end
  endtask

  // RUN
  initial begin
    bring_up();
    io_reset_after_word();
    io_reset_in_queue();
    core_reset_in_run();
    core_reset_in_dump();
    core_reset_in_load();
    io_reset_in_load();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(3000000.0);
    fail("watchdog after 3 ms");
    finish_run();
  end

endmodule
