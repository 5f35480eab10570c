// Testbench of a mode request or BIST start applied in the cycles around a reopening of the input port.
`timescale 1ns / 1ps

module emerald_mode_reopen_tb;

  localparam real IO_PERIOD_NS = 20.0;        // clk_io rises at 10 ns and every period after that
  localparam real RESET_NS = 330.0;           // over 16 cycles of clk_io and of clk_core
  localparam real QUEUE_CORE_NS = 16.0;       // clk_core periods of the parts with queued output words
  localparam real QUEUE_SLOW_CORE_NS = 35.6;
  localparam real SLOW_READ_HALF_NS = 280.0;  // spi_sclk for reads below the lowest clk_core frequency for reads
  localparam int WORDS = 8192;
  localparam int TEACHER_WORDS = 4;
  localparam real REQUEST_LIMIT_NS = 20000.0; // a mode request with nothing held at the output port
  localparam real BIST_LIMIT_NS = 80000.0;    // a run takes about 5,200 core cycles

  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_COMMAND = 7'h02;
  localparam logic [6:0] ADDR_STATUS = 7'h03;
  localparam logic [6:0] ADDR_TICK_DIV = 7'h0A;

  localparam logic [15:0] CONTROL_STOP = 16'h0000;
  localparam logic [15:0] CONTROL_RUN = 16'h0001;
  localparam logic [15:0] CONTROL_LOAD = 16'h0002;
  localparam logic [15:0] CONTROL_DUMP = 16'h0003;
  localparam logic [15:0] BIST_START = 16'h0001;

  localparam logic [15:0] STATUS_MODE = 16'h0003;
  localparam logic [15:0] STATUS_MODE_BUSY = 16'h0004;
  localparam logic [15:0] STATUS_WEIGHTS_VALID = 16'h0008;
  localparam logic [15:0] STATUS_RUN_REFUSED = 16'h0010;
  localparam logic [15:0] STATUS_BIST_BUSY = 16'h0020;
  localparam logic [15:0] STATUS_BIST_DONE = 16'h0040;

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
    $display("[%0.1f] ERROR mode_reopen: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY mode_reopen: %0d checks, %0d errors, ended at %0.0f ns", check_count, error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("mode_reopen failed with %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void expect_equal(string what, logic [15:0] seen, logic [15:0] wanted);
    check_count++;
    if (seen !== wanted)
      fail($sformatf("%s is 0x%04h, expected 0x%04h", what, seen, wanted));
  endfunction

  // CLOCKS
  // The bench numbers clk_core edges from a reference edge and aims every
  // request and read at one of them, so the period changes only while the
  // chip is idle.
  real core_period_ns;
  real write_half_ns = 50.0;
  real read_half_ns = 50.0;
  real reference_ns = 0.0;
  longint phase_ps = -1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("BENCH FAIL");
      $error("mode_reopen: no +period_ns given");
      $finish;
    end
    forever begin
      #(core_period_ns / 2.0) clk_core = 1'b1;
      #(core_period_ns / 2.0) clk_core = 1'b0;
    end
  end

  always #(IO_PERIOD_NS / 2.0) clk_io = ~clk_io;

  function automatic real edge_ns(longint index);
    return reference_ns + real'(index) * core_period_ns;
  endfunction

  // first clk_core edge after a time
  function automatic longint edge_after(real time_ns);
    return longint'($floor((time_ns - reference_ns) / core_period_ns + 1.0e-6)) + 1;
  endfunction

  function automatic int edges_in(real span_ns);
    return int'($ceil(span_ns / core_period_ns));
  endfunction

  // first clk_io edge after a time
  function automatic real io_edge_after(real time_ns);
    return IO_PERIOD_NS / 2.0 + IO_PERIOD_NS * ($floor((time_ns - IO_PERIOD_NS / 2.0) / IO_PERIOD_NS + 1.0e-6) + 1.0);
  endfunction

  function automatic longint io_phase_ps(longint index);
    return (longint'(edge_ns(index) * 1000.0) - longint'(IO_PERIOD_NS * 500.0)) % longint'(IO_PERIOD_NS * 1000.0);
  endfunction

  // Every trial starts at an edge with the same clk_io phase and the same
  // place in the 64-cycle prescaler lap, so that a trial repeats the last
  // one cycle for cycle up to its request.
  function automatic longint aligned_edge(real time_ns);
    longint index;
    index = edge_after(time_ns);
    for (int n = 0; n < 400000; n++) begin
      if (index % 64 == 0 && io_phase_ps(index) == phase_ps)
        return index;
      index++;
    end
    return -1;
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  // A new clk_core period and spi_sclk half periods, and the reference edge
  task automatic set_period(input real period_ns, input real write_half, input real read_half);
    core_period_ns = period_ns;
    write_half_ns = write_half;
    read_half_ns = read_half;
    @(posedge clk_core);
    @(posedge clk_core);
    reference_ns = $realtime;
    phase_ps = io_phase_ps(0);
    repeat (8) @(posedge clk_io);
  endtask

  // SPI HOST
  // A write is applied at the fourth clk_core edge after the spi_sclk edge
  // that samples bit 23, and a read returns the register as it stands after
  // the third edge after the one that samples bit 7. Aimed frames put that
  // spi_sclk edge half a core period after an edge.
  longint applied_edge;

  task automatic sclk_pulse(input real half_ns);
    #(half_ns) spi_sclk = 1'b1;
    #(half_ns) spi_sclk = 1'b0;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [23:0] bits;
    bits = {1'b1, address, data};
    spi_cs_n = 1'b0;
    #(write_half_ns);
    for (int b = 23; b >= 0; b--) begin
      spi_mosi = bits[b];
      #(write_half_ns) spi_sclk = 1'b1;
      if (b == 0)
        applied_edge = edge_after($realtime) + 3;
      #(write_half_ns) spi_sclk = 1'b0;
    end
    spi_mosi = 1'b0;
    #(write_half_ns) spi_cs_n = 1'b1;
    #(2.0 * write_half_ns);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    logic [7:0] head;
    head = {1'b0, address};
    spi_cs_n = 1'b0;
    #(read_half_ns);
    for (int b = 7; b >= 0; b--) begin
      spi_mosi = head[b];
      sclk_pulse(read_half_ns);
    end
    spi_mosi = 1'b0;
    sclk_pulse(read_half_ns);
    for (int b = 15; b >= 0; b--) begin
      #(read_half_ns) spi_sclk = 1'b1;
      data[b] = spi_miso;
      #(read_half_ns) spi_sclk = 1'b0;
    end
    #(read_half_ns) spi_cs_n = 1'b1;
    #(2.0 * read_half_ns);
  endtask

  task automatic frame_start(input real start_ns, input string what);
    check_count++;
    if ($realtime > start_ns + 1.0e-3) begin
      fail($sformatf("bench: the frame of %s should have started at %0.1f ns", what, start_ns));
      finish_run();
    end
    wait_until(start_ns);
  endtask

  task automatic spi_write_at(input logic [6:0] address, input logic [15:0] data, input longint target,
                              input string what);
    frame_start(edge_ns(target - 4) + core_period_ns / 2.0 - 48.0 * write_half_ns, what);
    spi_write(address, data);
    check_count++;
    if (applied_edge != target)
      fail($sformatf("bench: %s aimed at edge %0d is applied at %0d", what, target, applied_edge));
  endtask

  task automatic spi_read_at(input logic [6:0] address, input longint target, output logic [15:0] data);
    frame_start(edge_ns(target - 3) + core_period_ns / 2.0 - 16.0 * read_half_ns, "an aimed read");
    spi_read(address, data);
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

  // INPUT PORT
  // Words in send_queue go first. While offering is set the host then
  // offers trial words at every clk_io edge, and records each one taken.
  logic [15:0] send_queue[$];
  bit          offering = 1'b0;
  bit          from_queue = 1'b0;
  int          word_seed = 0;
  real         take_ns[$];
  logic [15:0] take_word[$];

  function automatic logic [15:0] trial_word(int n);
    return 16'((word_seed * 131 + n) * 16'h9E37 + 16'h2B5D);
  endfunction

  always @(posedge clk_io) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (from_queue) begin
        void'(send_queue.pop_front());
      end else begin
        take_ns.push_back($realtime);
        take_word.push_back(in_data);
      end
    end
    #(1.0);
    if (send_queue.size() != 0) begin
      from_queue = 1'b1;
      in_valid = 1'b1;
      in_data = send_queue[0];
    end else if (offering) begin
      from_queue = 1'b0;
      in_valid = 1'b1;
      in_data = trial_word(take_word.size());
    end else begin
      from_queue = 1'b0;
      in_valid = 1'b0;
      in_data = 16'h0000;
    end
  end

  // The host offers trial words from a given time on.
  real offer_from_ns;

  task automatic offer_from(input real time_ns);
    offer_from_ns = time_ns;
    fork
      begin
        wait_until(offer_from_ns);
        offering = 1'b1;
      end
    join_none
  endtask

  // OUTPUT PORT
  logic [15:0] out_words[$];

  always @(posedge clk_io)
    if (rst_io_n && out_valid === 1'b1 && out_ready === 1'b1)
      out_words.push_back(out_data);

  task automatic set_out_ready(input logic value);
    @(posedge clk_io);
    #(1.0);
    out_ready = value;
  endtask

  // TAKES AND THE IN_READY BOUND
  // in_ready falls at the latest at the third clk_io edge after the second
  // clk_core edge that follows the applying edge, or one edge later. When the
  // port reopened at an edge less than eight clk_core plus five clk_io
  // cycles before, the count starts at the end of that time.
  real window_open[$];
  real window_close[$];
  bit  window_bounded[$];
  real closest_ns = 1.0e9;    // least time from a take to its in_ready bound

  function automatic real ready_bound(longint applying, longint reopened);
    real echo_end_ns;
    longint second;
    echo_end_ns = edge_ns(reopened) + 8.0 * core_period_ns + 5.0 * IO_PERIOD_NS;
    if (echo_end_ns > edge_ns(applying))
      second = edge_after(echo_end_ns) + 1;
    else
      second = applying + 2;
    return io_edge_after(edge_ns(second)) + 3.0 * IO_PERIOD_NS;
  endfunction

  function automatic void add_window(real open_ns, real close_ns, bit bounded);
    window_open.push_back(open_ns);
    window_close.push_back(close_ns);
    window_bounded.push_back(bounded);
  endfunction

  function automatic void check_takes(string what);
    bit covered;
    foreach (take_ns[n]) begin
      covered = 1'b0;
      foreach (window_open[w])
        if (take_ns[n] > window_open[w] && take_ns[n] < window_close[w] + 0.5) begin
          covered = 1'b1;
          if (window_bounded[w] && window_close[w] - take_ns[n] < closest_ns)
            closest_ns = window_close[w] - take_ns[n];
        end
      check_count++;
      if (!covered)
        fail($sformatf("%s: word %0d taken at %0.1f ns, where in_ready must be low", what, n, take_ns[n]));
    end
  endfunction

  function automatic int takes_after(real time_ns);
    int count;
    count = 0;
    foreach (take_ns[n])
      if (take_ns[n] > time_ns)
        count++;
    return count;
  endfunction

  // TRIALS
  // A trial starts at an aligned edge with the chip in stop mode, idle, and
  // CONTROL.MODE last written as 0.
  longint trial_edge;
  int     trial_count = 0;

  task automatic trial_start();
    trial_edge = aligned_edge($realtime + 2.0 * IO_PERIOD_NS);
    check_count++;
    if (trial_edge < 0) begin
      fail($sformatf("bench: no clk_core edge in phase with clk_io at %0.3f ns", core_period_ns));
      finish_run();
    end
    wait_until(edge_ns(trial_edge) + 0.5);
    trial_count++;
    word_seed = trial_count;
    take_ns.delete();
    take_word.delete();
    window_open.delete();
    window_close.delete();
    window_bounded.delete();
    out_words.delete();
  endtask

  // After a probe the chip goes back to stop mode.
  task automatic trial_stop(input string what);
    logic [15:0] status;
    offering = 1'b0;
    out_ready = 1'b1;
    spi_write(ADDR_CONTROL, CONTROL_STOP);
    wait_status(STATUS_MODE | STATUS_MODE_BUSY | STATUS_BIST_BUSY, 16'h0000, REQUEST_LIMIT_NS,
                $sformatf("%s: stop request", what), status);
    offering = 1'b0;
  endtask

  // The words taken must come back, in order, as the first words of a dump
  // (row view), since a load writes word n where a dump reads it. The dump
  // request and the stop request after it must both be carried out.
  task automatic dump_and_stop(input string what, input bit compare, input logic [15:0] idle_status);
    logic [15:0] status;
    real give_up;
    int wanted;
    offering = 1'b0;
    out_words.delete();
    out_ready = 1'b1;
    wanted = compare ? take_word.size() : 1;
    spi_write(ADDR_CONTROL, CONTROL_DUMP);
    wait_status(STATUS_MODE | STATUS_MODE_BUSY, 16'h0003, REQUEST_LIMIT_NS, $sformatf("%s: dump request", what),
                status);
    expect_equal($sformatf("%s: STATUS in dump mode", what), status, idle_status | 16'h0003);
    give_up = $realtime + 2000.0 + (IO_PERIOD_NS + 2.0 * core_period_ns) * wanted;
    while (out_words.size() < wanted && $realtime < give_up)
      @(posedge clk_io);
    set_out_ready(1'b0);
    spi_write(ADDR_CONTROL, CONTROL_STOP);
    set_out_ready(1'b1);
    wait_status(STATUS_MODE | STATUS_MODE_BUSY, 16'h0000, REQUEST_LIMIT_NS,
                $sformatf("%s: stop request during the dump", what), status);
    expect_equal($sformatf("%s: STATUS after the dump", what), status, idle_status);
    check_count++;
    if (out_words.size() < wanted)
      fail($sformatf("%s: %0d dump words, expected at least %0d", what, out_words.size(), wanted));
    if (compare)
      for (int n = 0; n < take_word.size() && n < out_words.size(); n++)
        expect_equal($sformatf("%s: dump word %0d (taken at %0.1f ns)", what, n, take_ns[n]), out_words[n],
                     take_word[n]);
  endtask

  // EDGE SEARCH
  // A probe repeats a scenario up to its request. For the two requests that
  // follow a BIST start or queued output words it reads STATUS as it stands
  // after edge anchor + d, and finds the first d that shows load mode. The
  // refusal comes too soon after the run request for a read, so there the
  // probe applies the stop request at anchor + d and watches in_ready: the
  // port reopens before it only from the edge after the refusal on, since a
  // request at the refusing edge replaces the run request.
  localparam int BIST_STOP = 0;
  localparam int BIST_AGAIN = 1;
  localparam int REFUSED = 2;
  localparam int QUEUED = 3;

  int carry_offset[4];
  logic [15:0] done_bits = 16'h0000;   // BIST_DONE once a run has ended

  task automatic find_carry(input int scenario, input int low, input int high, input string name);
    bit done;
    int middle;
    probe_trial(scenario, low, done);
    check_count++;
    if (done) begin
      fail($sformatf("%s already at anchor + %0d", name, low));
      finish_run();
    end
    probe_trial(scenario, high, done);
    check_count++;
    if (!done) begin
      fail($sformatf("%s not seen at anchor + %0d", name, high));
      finish_run();
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      probe_trial(scenario, middle, done);
      if (done)
        high = middle;
      else
        low = middle;
    end
    carry_offset[scenario] = scenario == REFUSED ? high - 1 : high;
    $display("[%0.1f] mode_reopen: %s at anchor + %0d (clk_core %0.2f ns)", $realtime, name, carry_offset[scenario],
             core_period_ns);
  endtask

  task automatic probe_trial(input int scenario, input int offset, output bit done);
    logic [15:0] status;
    case (scenario)
      REFUSED: begin
        refused_trial(1'b1, offset, done);
      end
      QUEUED: begin
        queued_trial(1'b1, offset, status);
        done = status[1:0] == 2'd2 && !status[2];
      end
      default: begin
        bist_trial(BIST_STOP, 1'b1, offset, status);
        done = status[1:0] == 2'd2 && !status[2];
      end
    endcase
  endtask

  // LOAD REQUEST BEHIND A BIST RUN
  // From stop mode a BIST start (anchor: its applying edge), and a load
  // request during the run, which is carried out at its end. The stop
  // request or a second BIST start lands at carry-out + k. The host offers
  // words from the load request on.
  task automatic bist_trial(input int scenario, input bit probe, input int offset, output logic [15:0] status);
    logic [15:0] seen;
    longint anchor;
    longint carry;
    longint applying;
    string what;
    trial_start();
    anchor = trial_edge + edges_in(48.0 * write_half_ns + 200.0);
    spi_write_at(ADDR_COMMAND, BIST_START, anchor, "the BIST start");
    spi_write_at(ADDR_CONTROL, CONTROL_LOAD, anchor + edges_in(48.0 * write_half_ns + 500.0), "the load request");
    offering = 1'b1;
    spi_read(ADDR_STATUS, status);
    expect_equal("STATUS during BIST with a load request", status, STATUS_MODE_BUSY | STATUS_BIST_BUSY);
    done_bits = STATUS_BIST_DONE;
    if (probe) begin
      spi_read_at(ADDR_STATUS, anchor + offset, seen);
      wait_status(STATUS_BIST_BUSY, 16'h0000, BIST_LIMIT_NS, "probe: BIST run", status);
      trial_stop("probe");
      status = seen;
      return;
    end

    carry = anchor + carry_offset[BIST_STOP];
    applying = carry + offset;
    if (scenario == BIST_STOP) begin
      what = $sformatf("stop request at carry-out of the load request %0s%0d", offset < 0 ? "" : "+", offset);
      spi_write_at(ADDR_CONTROL, CONTROL_STOP, applying, what);
    end else begin
      what = $sformatf("BIST start at carry-out of the load request %0s%0d", offset < 0 ? "" : "+", offset);
      spi_write_at(ADDR_COMMAND, BIST_START, applying, what);
    end
    wait_status(STATUS_MODE_BUSY | STATUS_BIST_BUSY, 16'h0000, scenario == BIST_STOP ? REQUEST_LIMIT_NS : BIST_LIMIT_NS,
                what, status);
    offering = 1'b0;

    // A BIST start applied while the run is still busy is ignored, and load
    // mode stays with the port open.
    if (scenario == BIST_AGAIN && offset < 0) begin
      expect_equal($sformatf("%s: STATUS", what), status, STATUS_BIST_DONE | 16'h0002);
      add_window(edge_ns(carry + 1), $realtime + IO_PERIOD_NS, 1'b0);
    end else begin
      expect_equal($sformatf("%s: STATUS", what), status, STATUS_BIST_DONE);
      if (offset >= 1)
        add_window(edge_ns(carry + 1), ready_bound(applying, carry), 1'b1);
      check_count++;
      if ((take_ns.size() != 0) != (offset >= 1))
        fail($sformatf("bench: %s: %0d words taken, the aim is lost", what, take_ns.size()));
    end
    check_takes(what);

    // The second run rewrites the weights, so its words are not dumped.
    dump_and_stop(what, scenario == BIST_STOP || offset < 0, STATUS_BIST_DONE);
    $display("[%0.1f] mode_reopen: %s: %0d words taken, STATUS 0x%04h", $realtime, what, take_ns.size(), status);
  endtask

  // REFUSED RUN REQUEST
  // In load mode with WEIGHTS_VALID 0 a run request (anchor: its applying
  // edge) is refused about 37 core cycles later, and the port reopens at the
  // refusing edge. Two writes are at least 52 spi_sclk half periods apart, so
  // this part runs clk_core at 100 ns for the stop request to reach the
  // refusal, and reads at a slower spi_sclk, as the lowest clk_core frequency
  // for reads requires. The host offers words from shortly before the run
  // request.
  localparam real REFUSED_CORE_NS = 100.0;

  task automatic refused_trial(input bit probe, input int offset, output bit reopened);
    logic [15:0] status;
    longint anchor;
    longint refusal;
    longint applying;
    string what;
    trial_start();
    spi_write(ADDR_CONTROL, CONTROL_LOAD);
    wait_status(STATUS_MODE | STATUS_MODE_BUSY, 16'h0002, REQUEST_LIMIT_NS, "load request before a run request",
                status);
    anchor = edge_after($realtime + 52.0 * write_half_ns + 1000.0);
    offer_from(edge_ns(anchor) - 600.0);
    spi_write_at(ADDR_CONTROL, CONTROL_RUN, anchor, "the run request");

    refusal = anchor + carry_offset[REFUSED];
    applying = probe ? anchor + offset : refusal + offset;
    what = $sformatf("stop request at a run refusal %0s%0d", offset < 0 ? "" : "+", offset);
    if (probe)
      what = $sformatf("probe: stop request at the run request +%0d", offset);
    spi_write_at(ADDR_CONTROL, CONTROL_STOP, applying, what);
    wait_status(STATUS_MODE_BUSY, 16'h0000, REQUEST_LIMIT_NS, what, status);
    offering = 1'b0;
    reopened = takes_after(ready_bound(anchor, -1000000)) != 0;
    if (probe) begin
      dump_and_stop(what, 1'b1, done_bits);
      return;
    end

    expect_equal($sformatf("%s: STATUS", what), status, done_bits);
    add_window(0.0, ready_bound(anchor, -1000000), 1'b1);
    if (offset >= 1)
      add_window(edge_ns(refusal + 1), ready_bound(applying, refusal), 1'b1);
    check_takes(what);
    check_count++;
    if (reopened != (offset >= 1))
      fail($sformatf("bench: %s: %0d words taken after the refusal, the aim is lost", what,
                     takes_after(edge_ns(refusal + 1))));
    dump_and_stop(what, 1'b1, done_bits);
    $display("[%0.1f] mode_reopen: %s: %0d words taken, %0d after the refusal, STATUS 0x%04h", $realtime, what,
             take_ns.size(), takes_after(edge_ns(refusal + 1)), status);
  endtask

  // LOAD REQUEST BEHIND QUEUED OUTPUT WORDS
  // In run mode the host holds out_ready low while teacher words queue their
  // output words. A load request (anchor: its applying edge) waits for them.
  // The host raises out_ready and starts offering words one write frame
  // later, so that the stop request can land before the carry-out.
  task automatic queued_trial(input bit probe, input int offset, output logic [15:0] status);
    longint anchor;
    longint carry;
    longint applying;
    string what;
    trial_start();
    spi_write(ADDR_CONTROL, CONTROL_RUN);
    wait_status(STATUS_MODE | STATUS_MODE_BUSY, 16'h0001, REQUEST_LIMIT_NS, "run request", status);
    if (!probe)
      expect_equal("STATUS in run mode", status, done_bits | STATUS_WEIGHTS_VALID | 16'h0001);
    set_out_ready(1'b0);
    for (int n = 0; n < TEACHER_WORDS; n++)
      send_queue.push_back(16'h4000 | 16'(17 * n + 3));
    wait (send_queue.size() == 0);
    #(2000.0);
    check_count++;
    if (out_valid !== 1'b1)
      fail("no output word presented after the teacher words");

    anchor = edge_after($realtime + 52.0 * write_half_ns + 1000.0);
    offer_from(io_edge_after(edge_ns(anchor) + ready_after_ns()) + 1.0);
    fork
      begin
        wait_until(offer_from_ns);
        out_ready = 1'b1;
      end
    join_none
    spi_write_at(ADDR_CONTROL, CONTROL_LOAD, anchor, "the load request");
    if (probe) begin
      spi_read_at(ADDR_STATUS, anchor + offset, status);
      trial_stop("probe");
      return;
    end

    carry = anchor + carry_offset[QUEUED];
    applying = carry + offset;
    what = $sformatf("stop request at carry-out of a load request behind %0d output words %0s%0d", TEACHER_WORDS,
                     offset < 0 ? "" : "+", offset);
    spi_write_at(ADDR_CONTROL, CONTROL_STOP, applying, what);
    wait_status(STATUS_MODE_BUSY, 16'h0000, REQUEST_LIMIT_NS, what, status);
    expect_equal($sformatf("%s: STATUS", what), status, done_bits | STATUS_WEIGHTS_VALID);
    offering = 1'b0;
    expect_equal($sformatf("%s: output words taken", what), 16'(out_words.size()), 16'(TEACHER_WORDS));
    for (int n = 0; n < TEACHER_WORDS && n < out_words.size(); n++)
      expect_equal($sformatf("%s: neuron of output word %0d", what, n), out_words[n] & 16'h007F, 16'(17 * n + 3));
    if (offset >= 1)
      add_window(edge_ns(carry + 1), ready_bound(applying, carry), 1'b1);
    check_takes(what);
    check_count++;
    if ((take_ns.size() != 0) != (offset >= 1))
      fail($sformatf("bench: %s: %0d words taken, the aim is lost", what, take_ns.size()));
    dump_and_stop(what, 1'b1, done_bits | STATUS_WEIGHTS_VALID);
    $display("[%0.1f] mode_reopen: %s: %0d words taken, STATUS 0x%04h", $realtime, what, take_ns.size(), status);
  endtask

  function automatic real ready_after_ns();
    return 52.0 * write_half_ns + 400.0;
  endfunction

  // RUN
  // Each sweep aims the request from one edge before the carry-out or
  // refusal to three edges past the end of the echo (eight clk_core plus
  // five clk_io cycles).
  function automatic int last_offset();
    return edges_in(8.0 * core_period_ns + 5.0 * IO_PERIOD_NS) + 3;
  endfunction

  // +part=bist, bist_again, refused or queued runs one part alone.
  string part = "all";

  function automatic bit chosen(string name);
    return part == "all" || part == name;
  endfunction

  initial begin : run_sequence
    logic [15:0] status;
    bit reopened;
    int low;

    void'($value$plusargs("part=%s", part));
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_io_n = 1'b1;
    set_period(core_period_ns, 50.0, 50.0);

    // BIST behind a load request, with a stop request or a second BIST start.
    // A second run costs 5,200 core cycles, so its sweep ends at +12.
    if (chosen("bist") || chosen("bist_again"))
      find_carry(BIST_STOP, 1000, 12000, "load request behind BIST carried out");
    if (chosen("bist"))
      for (int k = -1; k <= last_offset(); k++)
        bist_trial(BIST_STOP, 1'b0, k, status);
    if (chosen("bist_again"))
      for (int k = -1; k <= 12; k++)
        bist_trial(BIST_AGAIN, 1'b0, k, status);

    // run request refused in load mode
    if (chosen("refused")) begin
      set_period(REFUSED_CORE_NS, 50.0, SLOW_READ_HALF_NS);
      find_carry(REFUSED, 27, 200, "run request refused");
      for (int k = -1; k <= last_offset(); k++)
        refused_trial(1'b0, k, reopened);
    end

    // load request behind queued output words, after a whole load, at 16.0
    // ns and at 35.6 ns with spi_sclk at 560 ns
    if (chosen("queued")) begin
      set_period(QUEUE_CORE_NS, 50.0, 50.0);
      spi_write(ADDR_TICK_DIV, 16'hFFFF);
      spi_write(ADDR_CONTROL, CONTROL_LOAD);
      wait_status(STATUS_MODE | STATUS_MODE_BUSY, 16'h0002, REQUEST_LIMIT_NS, "load request", status);
      for (int n = 0; n < WORDS; n++)
        send_queue.push_back(16'(n * 16'h3D1B + 16'h0707));
      wait (send_queue.size() == 0);
      wait_status(16'h000F, 16'h000A, REQUEST_LIMIT_NS, "whole load", status);
      spi_write(ADDR_CONTROL, CONTROL_STOP);
      wait_status(16'h00FF, done_bits | STATUS_WEIGHTS_VALID, REQUEST_LIMIT_NS, "stop after the whole load", status);
      for (int speed = 0; speed < 2; speed++) begin
        if (speed == 1)
          set_period(QUEUE_SLOW_CORE_NS, SLOW_READ_HALF_NS, SLOW_READ_HALF_NS);
        low = edges_in(ready_after_ns());
        find_carry(QUEUED, low, low + 2000, "load request behind output words carried out");
        for (int k = -1; k <= last_offset(); k++)
          queued_trial(1'b0, k, status);
      end
    end

    $display("[%0.1f] mode_reopen: closest take to its in_ready bound %0.1f ns before it", $realtime, closest_ns);
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(40000000.0);
    fail("watchdog after 40 ms");
    finish_run();
  end

endmodule
