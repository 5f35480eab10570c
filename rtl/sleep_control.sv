// Sleep decision for the gate at the root of the core clock.
module sleep_control (
  input  logic clk,                   // clk_core root, always on
  input  logic rst_n,
  input  logic walk_enable_next,
  input  logic register_enable_next,
  output logic awake
);

  // The gate is clocked a tree depth ahead of the flops below it, so its
  // enable comes from this flop and no logic. The flop resets to 1, which
  // keeps the gate open in reset, so the wrapper's own reset term is left
  // out. The kit has no set flop, so synthesis keeps the complement and a
  // single inverter drives the gate.
  //
  // awake loads from the next enables of the walk gate and the register
  // file's gate, on the same edge as they do, so a wake adds no cycle. BIST
  // runs only while the scheduler counts it as walk activity, so the BIST
  // gate needs no term of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      awake <= 1'b1;
    else
      awake <= walk_enable_next | register_enable_next;
  end

endmodule
