// One update lane: partner age, decay, weight step and membrane accumulate.
module lane (
  input  logic        clk,

  input  logic [7:0]  stamp,          // I0
  input  logic [7:0]  now,            // I1
  input  logic [2:0]  tau,            // I1
  input  logic [11:0] membrane,       // I2
  input  logic [11:0] leak_units,     // I3
  input  logic [7:0]  weight,         // I3
  input  logic [7:0]  amplitude,      // I3
  input  logic        learn,          // I5
  input  logic        potentiate,     // I5
  input  logic [11:0] threshold,      // I5

  output logic [7:0]  new_weight,     // I6
  output logic        weight_changed,
  output logic [11:0] new_membrane,
  output logic        fire
);

  logic [7:0]  stamp_i1;
  logic [7:0]  age;
  logic [6:0]  power;
  logic        expired_i2;
  logic [3:0]  power_i2;
  logic [7:0]  fraction_i2;
  logic [11:0] membrane_i3;
  logic [8:0]  base;
  logic [7:0]  slope;
  logic [8:0]  decay_i3;
  logic [11:0] high_part_i4;
  logic [11:0] low_part_i4;
  logic [11:0] leaked_i4;
  logic [7:0]  weight_i4;

  logic [7:0]  step_i5;
  logic [12:0] sum_i5;
  logic [7:0]  weight_i5;

  logic [8:0]  raised;
  logic [8:0]  lowered;
  logic [7:0]  updated;
  logic [11:0] potential;

  // I1 AGE
  always_ff @(posedge clk)
    stamp_i1 <= stamp;

  assign age = now - stamp_i1;
  assign power = age[6:0] >> tau;

  always_ff @(posedge clk) begin
    expired_i2 <= age[7] || power > 7'd8;
    power_i2 <= power[3:0];
    fraction_i2 <= {1'b0, age[6:0]} << (4'd8 - {1'b0, tau});
  end

  // I2 DECAY
  // 2^-(age/tau) with linear steps between powers of two: the power of two
  // is 256 >> (age >> tau) and the slope within it drops half of that
  // across the fraction, so no multiply is needed here.
  assign base = expired_i2 ? 9'd0 : (9'd256 >> power_i2);
  assign slope = (expired_i2 || power_i2 == 4'd8) ? 8'd0 : (fraction_i2 >> (power_i2 + 4'd1));

  always_ff @(posedge clk) begin
    decay_i3 <= base - {1'b0, slope};
    membrane_i3 <= membrane;
  end

  // I3 STEP PRODUCTS AND LEAK
  // The amplitude times decay is split in two partial products here and
  // summed in I4. The decay is at most 256, so the high part fits 12 bits.
  always_ff @(posedge clk) begin
    high_part_i4 <= 12'(amplitude * decay_i3[8:4]);
    low_part_i4 <= amplitude * decay_i3[3:0];
    leaked_i4 <= (membrane_i3 > leak_units) ? membrane_i3 - leak_units : 12'd0;
    weight_i4 <= weight;
  end

  // I4 STEP AND SUM
  always_ff @(posedge clk) begin
    step_i5 <= 8'(({high_part_i4, 4'd0} + {4'd0, low_part_i4}) >> 8);
    sum_i5 <= {1'b0, leaked_i4} + {5'd0, weight_i4};
    weight_i5 <= weight_i4;
  end

  // I5 UPDATE AND FIRE
  assign raised = {1'b0, weight_i5} + {1'b0, step_i5};
  assign lowered = {1'b0, weight_i5} - {1'b0, step_i5};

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
