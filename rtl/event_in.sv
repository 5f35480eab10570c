// Input event port: 16-entry asynchronous FIFO from clk_io into clk_core.
module event_in (
  input  logic        clk_io,
  input  logic        clk_core,         // always on
  input  logic        awake_clk,
  input  logic        rst_io_n,
  input  logic        rst_core_n,
  input  logic        rst_io_core_n,
  input  logic        rst_core_io_n,
  input  logic        scan_en,

  input  logic [15:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        port_open,
  output logic        port_closed,
  input  logic        pop,
  output logic [15:0] data,
  output logic        not_empty
);

  // A side's pointer reaches the other side through POINTER_STAGES flops.
  // rst_core_n reaches the clk_io side at once and rst_io_n reaches the core
  // side through the two-flop copy in clock_reset. The pointer path is two
  // flops longer, so even with one cycle of uncertainty on each path the
  // other side is held in reset before a pointer cleared by a one-domain
  // reset can reach it.
  localparam int POINTER_STAGES = 4;
  localparam int DEPTH = 16;

  logic             io_rst_n;
  logic             core_rst_n;

  logic [15:0]      store [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] entry_write;
  logic [15:0]      store_data;

  logic [4:0]       write_binary;
  logic [4:0]       write_gray;
  logic [4:0]       write_binary_next;
  logic [4:0]       write_gray_next;
  logic [4:0]       read_gray_io;
  logic             push;
  logic             full_next;
  logic             open_io;
  logic             open_io_delayed;
  logic             accepting_io;

  logic [4:0]       read_binary;
  logic [4:0]       read_gray;
  logic [4:0]       read_binary_next;
  logic [4:0]       write_gray_core;
  logic             open_core;
  logic             accepting_core;

  // SIDE RESETS
  assign io_rst_n = rst_io_n & rst_core_io_n;
  assign core_rst_n = rst_core_n & rst_io_core_n;

  // PORT OPEN INTO CLK_IO
  // open_core changes only after the io side has echoed its last value, so a
  // short pulse of port_open can never leave a stale port_closed behind.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      open_core <= 1'b0;
    else if (open_core == accepting_core)
      open_core <= port_open;
  end

  sync_cell #(.STAGES(2)) u_sync_open (
    .clk   (clk_io),
    .rst_n (io_rst_n),
    .d     (open_core),
    .q     (open_io)
  );

  // WRITE SIDE
  assign push = in_valid & in_ready;
  assign write_binary_next = write_binary + {4'd0, push};
  assign write_gray_next = write_binary_next ^ (write_binary_next >> 1);
  assign full_next = write_gray_next == {~read_gray_io[4:3], read_gray_io[2:0]};

  always_ff @(posedge clk_io or negedge io_rst_n) begin
    if (!io_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      in_ready <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      in_ready <= open_io & ~full_next;
    end
  end

  // The closed flag trails the last possible push by one clk_io cycle and
  // crosses through as many flops as the write pointer, so the core sees the
  // port closed only after it sees every word taken before.
  always_ff @(posedge clk_io or negedge io_rst_n) begin
    if (!io_rst_n) begin
      open_io_delayed <= 1'b0;
      accepting_io <= 1'b0;
    end else begin
      open_io_delayed <= open_io;
      accepting_io <= open_io_delayed;
    end
  end

  // WORD STORE
  // The word is forced to 0 unless it is pushed, so that a host that drives
  // in_data while idle toggles no entry's data pins.
  assign store_data = in_data & {16{push}};

  // The entry gates open in a core reset only, which also clears the read
  // side at once, so the words get a known value after power-up. Under
  // rst_io_n alone the core still pops words until its copy of the reset
  // arrives, and those entries must keep what the host sent.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = push & (write_binary[3:0] == 4'(entry));

    clock_gate u_gate (
      .clk         (clk_io),
      .rst_n       (rst_core_io_n),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [15:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= store_data;
    end

    assign store[entry] = word;
  end

  // POINTER CROSSINGS
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    sync_cell #(.STAGES(POINTER_STAGES)) u_sync_read (
      .clk   (clk_io),
      .rst_n (io_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_io[bit_index])
    );

    sync_cell #(.STAGES(POINTER_STAGES)) u_sync_write (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_core[bit_index])
    );
  end

  sync_cell #(.STAGES(POINTER_STAGES)) u_sync_accepting (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (accepting_io),
    .q     (accepting_core)
  );

  assign port_closed = ~open_core & ~accepting_core;

  // READ SIDE
  assign not_empty = read_gray != write_gray_core;
  assign read_binary_next = read_binary + {4'd0, pop & not_empty};
  assign data = store[read_binary[3:0]];

  always_ff @(posedge awake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
