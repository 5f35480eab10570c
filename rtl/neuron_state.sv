// Membrane potentials and last-spike stamps of the inputs and neurons, in flops.
module neuron_state #(
  parameter int LANES = 8,
  localparam int STEPS = 128 / LANES,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   stamp_read_post,     // 0 pre, 1 post
  input  logic [STEP_BITS-1:0]   stamp_read_step,
  output logic [LANES*8-1:0]     stamp_read_data,

  input  logic                   stamp_write,
  input  logic                   stamp_write_post,
  input  logic [6:0]             stamp_write_index,
  input  logic [7:0]             stamp_write_value,

  input  logic                   sweep_check,
  input  logic                   sweep_write,
  input  logic                   sweep_post,
  input  logic [3:0]             sweep_group,
  input  logic [7:0]             now,

  input  logic [STEP_BITS-1:0]   membrane_read_step,
  output logic [LANES*12-1:0]    membrane_read_data,
  input  logic                   membrane_write,
  input  logic [STEP_BITS-1:0]   membrane_write_step,
  input  logic [LANES*12-1:0]    membrane_write_data
);

  localparam int GROUPS = 16;

  logic [1023:0]     pre_flat;
  logic [1023:0]     post_flat;
  logic [128*12-1:0] membrane_flat;

  logic              group_post;
  logic [3:0]        group;
  logic [63:0]       group_old;
  logic [63:0]       group_new;
  logic [7:0]        expired;
  logic [7:0]        expired_check;
  logic [GROUPS-1:0] pre_enable;
  logic [GROUPS-1:0] post_enable;

  // STAMP GROUP WRITE
  // Every stamp write rewrites a whole group of 8 from one shared bus, so
  // the stamp flops need no hold multiplexers behind their group gate.
  // The sweep decision comes late, so the walk's own write picks the group.
  assign group_post = stamp_write ? stamp_write_post : sweep_post;
  assign group = stamp_write ? stamp_write_index[6:3] : sweep_group;
  assign group_old = group_post ? post_flat[64*group +: 64] : pre_flat[64*group +: 64];

  // A sweep checks a group in one cycle and rewrites it in the next, so the
  // age compare stays out of the write path.
  always_comb begin
    for (int e = 0; e < 8; e++)
      expired_check[e] = 8'(now - group_old[8*e +: 8]) > 8'd127;
  end

  always_ff @(posedge clk) begin
    if (sweep_check)
      expired <= expired_check;
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      if (!stamp_write)
        group_new[8*e +: 8] = expired[e] ? {~now[7], now[6:0]} : group_old[8*e +: 8];
      else if (stamp_write_index[2:0] == 3'(e))
        group_new[8*e +: 8] = stamp_write_value;
      else
        group_new[8*e +: 8] = group_old[8*e +: 8];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pre_enable[g] = (sweep_write || stamp_write) && !group_post && group == 4'(g);
      post_enable[g] = (sweep_write || stamp_write) && group_post && group == 4'(g);
    end
  end

  // STAMP GROUPS
  for (genvar g = 0; g < GROUPS; g++) begin : g_stamp
    logic        pre_clk;
    logic        post_clk;
    logic [63:0] pre_entries;
    logic [63:0] post_entries;

    clock_gate u_pre_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (pre_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (pre_clk)
    );

    clock_gate u_post_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (post_enable[g]),
      .test_enable (scan_en),
      .gated_clk   (post_clk)
    );

    // Reset stamps read now - 128 with now = 0.
    always_ff @(posedge pre_clk or negedge rst_n) begin
      if (!rst_n)
        pre_entries <= {8{8'h80}};
      else
        pre_entries <= group_new;
    end

    always_ff @(posedge post_clk or negedge rst_n) begin
      if (!rst_n)
        post_entries <= {8{8'h80}};
      else
        post_entries <= group_new;
    end

    assign pre_flat[64*g +: 64] = pre_entries;
    assign post_flat[64*g +: 64] = post_entries;
  end

  assign stamp_read_data = stamp_read_post ? post_flat[int'(stamp_read_step) * LANES * 8 +: LANES * 8]
                                           : pre_flat[int'(stamp_read_step) * LANES * 8 +: LANES * 8];

  // MEMBRANE GROUPS
  for (genvar g = 0; g < STEPS; g++) begin : g_membrane
    logic                group_clk;
    logic [LANES*12-1:0] values;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (membrane_write && membrane_write_step == STEP_BITS'(g)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n)
        values <= '0;
      else
        values <= membrane_write_data;
    end

    assign membrane_flat[g * LANES * 12 +: LANES * 12] = values;
  end

  assign membrane_read_data = membrane_flat[int'(membrane_read_step) * LANES * 12 +: LANES * 12];

endmodule
