// Output event port: 16-entry asynchronous FIFO from clk_core out to clk_io.
module event_out (
  input  logic        clk_io,
  input  logic        clk_core,         // always on
  input  logic        awake_clk,
  input  logic        rst_io_n,
  input  logic        rst_core_n,
  input  logic        rst_io_core_n,
  input  logic        rst_core_io_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [15:0] data,
  output logic        full,
  output logic        empty,

  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        out_ready
);

  // The pointers cross through two flops more than the copy of rst_io_n in
  // clock_reset, and rst_core_n reaches the clk_io side at once. Each side is
  // therefore in reset before a pointer cleared by the other side's reset
  // reaches it, even with one cycle of uncertainty on each path. A running
  // side that saw a cleared pointer would find words or room that are not
  // there.
  localparam int POINTER_STAGES = 4;
  localparam int DEPTH = 16;

  logic             io_rst_n;
  logic             core_rst_n;

  logic [15:0]      store [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] entry_write;

  logic [4:0]       write_binary;
  logic [4:0]       write_gray;
  logic [4:0]       write_binary_next;
  logic [4:0]       read_gray_core;
  logic             write;
  logic             pointer_full;
  logic             io_running_core;

  logic [4:0]       read_binary;
  logic [4:0]       read_gray;
  logic [4:0]       read_binary_next;
  logic [4:0]       read_gray_next;
  logic [4:0]       write_gray_io;
  logic             take;
  logic             valid_next;
  logic             io_running;

  // SIDE RESETS
  assign io_rst_n = rst_io_n & rst_core_io_n;
  assign core_rst_n = rst_core_n & rst_io_core_n;

  // WRITE SIDE
  assign pointer_full = write_gray == {~read_gray_core[4:3], read_gray_core[2:0]};
  assign full = pointer_full | ~io_running_core;
  assign empty = write_gray == read_gray_core;
  assign write = push & ~full;
  assign write_binary_next = write_binary + {4'd0, write};

  always_ff @(posedge awake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // WORD STORE
  // The entry gates open in a core reset only, which also clears the clk_io
  // side at once, so no rewritten word can be presented. Under an I/O reset
  // alone the sleep gate above them can stay closed, and the words have no
  // reset.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = write & (write_binary[3:0] == 4'(entry));

    clock_gate u_gate (
      .clk         (awake_clk),
      .rst_n       (rst_core_n),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [15:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= data;
    end

    assign store[entry] = word;
  end

  // POINTER CROSSINGS
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_pointer_sync
    sync_cell #(.STAGES(POINTER_STAGES)) u_sync_write (
      .clk   (clk_io),
      .rst_n (io_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_io[bit_index])
    );

    sync_cell #(.STAGES(POINTER_STAGES)) u_sync_read (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_core[bit_index])
    );
  end

  // IO SIDE OUT OF RESET
  always_ff @(posedge clk_io or negedge io_rst_n) begin
    if (!io_rst_n)
      io_running <= 1'b0;
    else
      io_running <= 1'b1;
  end

  sync_cell #(.STAGES(2)) u_sync_running (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (io_running),
    .q     (io_running_core)
  );

  // READ SIDE
  // The output register always holds the head word, and the read pointer
  // moves only when the host takes it, so empty means delivered.
  assign take = out_valid & out_ready;
  assign read_binary_next = read_binary + {4'd0, take};
  assign read_gray_next = read_binary_next ^ (read_binary_next >> 1);
  assign valid_next = read_gray_next != write_gray_io;

  always_ff @(posedge clk_io or negedge io_rst_n) begin
    if (!io_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      out_valid <= valid_next;
      if (valid_next)
        out_data <= store[read_binary_next[3:0]];
    end
  end

endmodule
