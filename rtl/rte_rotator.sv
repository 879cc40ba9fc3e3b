// Carrier phase rotator

module rte_rotator (
  input  logic               clk,
  input  logic        [9:0]  phase,
  input  logic signed [14:0] f_i,
  input  logic signed [14:0] f_q,
  output logic signed [15:0] r_i,
  output logic signed [15:0] r_q
);

  // The phase arrives one clock ahead of its sample, so the table lookup has
  // a stage of its own alongside the last Horner step.

  logic        [1:0]  quadrant;
  logic        [8:0]  near_index;
  logic        [8:0]  far_index;
  logic        [10:0] near_value;
  logic        [10:0] far_value;
  logic        [10:0] sine_magnitude;
  logic        [10:0] cosine_magnitude;
  logic               sine_negative;
  logic               cosine_negative;

  logic signed [11:0] s08_sin;
  logic signed [11:0] s08_cos;

  logic signed [25:0] s09_i_cos;
  logic signed [25:0] s09_q_sin;
  logic signed [25:0] s09_i_sin;
  logic signed [25:0] s09_q_cos;

  logic signed [26:0] difference_i;
  logic signed [26:0] difference_q;
  logic signed [26:0] rounded_i;
  logic signed [26:0] rounded_q;
  logic signed [15:0] s10_r_i;
  logic signed [15:0] s10_r_q;

  // Read T[r] and T[256 - r]
  assign quadrant = phase[9:8];
  assign near_index = {1'b0, phase[7:0]};
  assign far_index = 9'd256 - near_index;

  rte_sine_table u_near_table (
    .index (near_index),
    .value (near_value)
  );

  rte_sine_table u_far_table (
    .index (far_index),
    .value (far_value)
  );

  // Unfold the quadrant
  assign sine_magnitude = quadrant[0] ? far_value : near_value;
  assign cosine_magnitude = quadrant[0] ? near_value : far_value;
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  always_ff @(posedge clk) begin
    s08_sin <= sine_negative ? -signed'({1'b0, sine_magnitude}) : signed'({1'b0, sine_magnitude});
    s08_cos <= cosine_negative ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
  end

  // Multiply by sine and cosine
  always_ff @(posedge clk) begin
    s09_i_cos <= 26'(f_i) * 26'(s08_cos);
    s09_q_sin <= 26'(f_q) * 26'(s08_sin);
    s09_i_sin <= 26'(f_i) * 26'(s08_sin);
    s09_q_cos <= 26'(f_q) * 26'(s08_cos);
  end

  // Combine and round to half LSBs
  assign difference_i = 27'(s09_i_cos) - 27'(s09_q_sin);
  assign difference_q = 27'(s09_i_sin) + 27'(s09_q_cos);
  assign rounded_i = difference_i + (difference_i[26] ? 27'sd1023 : 27'sd1024);
  assign rounded_q = difference_q + (difference_q[26] ? 27'sd1023 : 27'sd1024);

  always_ff @(posedge clk) begin
    s10_r_i <= 16'(rounded_i >>> 11);
    s10_r_q <= 16'(rounded_q >>> 11);
  end

  assign r_i = s10_r_i;
  assign r_q = s10_r_q;

endmodule
