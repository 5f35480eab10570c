// One update lane: partner age, decay, weight step and membrane accumulate.
module lane (
  input  logic        clk,

  input  logic [7:0]  stamp,          // I1
  input  logic [7:0]  now,            // I2
  input  logic [11:0] membrane,       // I2
  input  logic [2:0]  tau,            // I3
  input  logic [11:0] leak_units,     // I3
  input  logic [7:0]  weight,         // I3
  input  logic [7:0]  amplitude,      // I4
  input  logic        learn,          // I5
  input  logic        potentiate,     // I5
  input  logic [11:0] threshold,      // I5

  output logic [7:0]  new_weight,     // I6
  output logic        weight_changed,
  output logic [11:0] new_membrane,
  output logic        fire
);

  logic [7:0]  stamp_i2;
  logic [7:0]  age_i3;
  logic [11:0] membrane_i3;

  logic [6:0]  power;
  logic [7:0]  fraction;
  logic [8:0]  base;
  logic [7:0]  slope;
  logic [8:0]  decay;
  logic [8:0]  decay_i4;
  logic [11:0] leaked_i4;
  logic [7:0]  weight_i4;

  logic [15:0] product;
  logic [7:0]  step_i5;
  logic [12:0] sum_i5;
  logic [7:0]  weight_i5;

  logic [7:0]  step;
  logic [8:0]  raised;
  logic [8:0]  lowered;
  logic [7:0]  updated;
  logic [11:0] potential;

  // I2 AGE
  always_ff @(posedge clk)
    stamp_i2 <= stamp;

  always_ff @(posedge clk) begin
    age_i3 <= now - stamp_i2;
    membrane_i3 <= membrane;
  end

  // I3 DECAY AND LEAK
  // 2^-(age/tau) with linear steps between powers of two: the power of two
  // is 256 >> (age >> tau) and the slope within it drops half of that
  // across the fraction, so no multiply is needed here.
  assign power = age_i3[6:0] >> tau;
  assign fraction = {1'b0, age_i3[6:0]} << (4'd8 - {1'b0, tau});
  assign base = (power > 7'd8) ? 9'd0 : (9'd256 >> power);
  assign slope = (power > 7'd7) ? 8'd0 : (fraction >> (power + 7'd1));
  assign decay = age_i3[7] ? 9'd0 : base - {1'b0, slope};

  always_ff @(posedge clk) begin
    decay_i4 <= decay;
    leaked_i4 <= (membrane_i3 > leak_units) ? membrane_i3 - leak_units : 12'd0;
    weight_i4 <= weight;
  end

  // I4 STEP AND SUM
  assign product = amplitude * decay_i4;

  always_ff @(posedge clk) begin
    step_i5 <= product[15:8];
    sum_i5 <= {1'b0, leaked_i4} + {5'd0, weight_i4};
    weight_i5 <= weight_i4;
  end

  // I5 UPDATE AND FIRE
  assign step = step_i5;
  assign raised = {1'b0, weight_i5} + {1'b0, step};
  assign lowered = {1'b0, weight_i5} - {1'b0, step};

  always_comb begin
    if (!learn)
      updated = weight_i5;
    else if (potentiate)
      updated = raised[8] ? 8'hFF : raised[7:0];
    else
      updated = lowered[8] ? 8'h00 : lowered[7:0];
  end

  assign potential = sum_i5[12] ? 12'hFFF : sum_i5[11:0];

  always_ff @(posedge clk) begin
    new_weight <= updated;
    weight_changed <= updated != weight_i5;
    fire <= potential >= threshold;
    new_membrane <= (potential >= threshold) ? 12'd0 : potential;
  end

endmodule
