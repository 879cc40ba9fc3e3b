// Catmull-Rom Farrow interpolator

module rte_farrow (
  input  logic               clk,
  input  logic signed [11:0] t0_i,
  input  logic signed [11:0] t1_i,
  input  logic signed [11:0] t2_i,
  input  logic signed [11:0] t3_i,
  input  logic signed [11:0] t0_q,
  input  logic signed [11:0] t1_q,
  input  logic signed [11:0] t2_q,
  input  logic signed [11:0] t3_q,
  input  logic        [9:0]  mu,
  output logic signed [14:0] f_i,
  output logic signed [14:0] f_q
);

  // The Catmull-Rom weights bound H2 to 16 bits and H1 and F to 15 bits, so the
  // sums below are kept that narrow and their wrapped upper bits never matter.

  logic signed [14:0] c3_i;
  logic signed [15:0] c2_i;
  logic signed [12:0] c1_i;
  logic signed [14:0] c3_q;
  logic signed [15:0] c2_q;
  logic signed [12:0] c1_q;
  logic signed [14:0] middle_step_i;
  logic signed [14:0] middle_step_q;

  logic signed [14:0] s02_c3_i;
  logic signed [15:0] s02_c2_i;
  logic signed [12:0] s02_c1_i;
  logic signed [11:0] s02_t1_i;
  logic signed [14:0] s02_c3_q;
  logic signed [15:0] s02_c2_q;
  logic signed [12:0] s02_c1_q;
  logic signed [11:0] s02_t1_q;
  logic        [9:0]  s02_mu;

  logic signed [24:0] s03_p3_i;
  logic signed [15:0] s03_c2_i;
  logic signed [12:0] s03_c1_i;
  logic signed [11:0] s03_t1_i;
  logic signed [24:0] s03_p3_q;
  logic signed [15:0] s03_c2_q;
  logic signed [12:0] s03_c1_q;
  logic signed [11:0] s03_t1_q;
  logic        [9:0]  s03_mu;

  logic signed [25:0] h2_sum_i;
  logic signed [25:0] h2_sum_q;
  logic signed [15:0] s04_h2_i;
  logic signed [12:0] s04_c1_i;
  logic signed [11:0] s04_t1_i;
  logic signed [15:0] s04_h2_q;
  logic signed [12:0] s04_c1_q;
  logic signed [11:0] s04_t1_q;
  logic        [9:0]  s04_mu;

  logic signed [25:0] s05_p2_i;
  logic signed [12:0] s05_c1_i;
  logic signed [11:0] s05_t1_i;
  logic signed [25:0] s05_p2_q;
  logic signed [12:0] s05_c1_q;
  logic signed [11:0] s05_t1_q;
  logic        [9:0]  s05_mu;

  logic signed [24:0] h1_sum_i;
  logic signed [24:0] h1_sum_q;
  logic signed [14:0] s06_h1_i;
  logic signed [11:0] s06_t1_i;
  logic signed [14:0] s06_h1_q;
  logic signed [11:0] s06_t1_q;
  logic        [9:0]  s06_mu;

  logic signed [24:0] s07_p1_i;
  logic signed [11:0] s07_t1_i;
  logic signed [24:0] s07_p1_q;
  logic signed [11:0] s07_t1_q;

  logic signed [24:0] f_sum_i;
  logic signed [24:0] f_sum_q;
  logic signed [14:0] s08_f_i;
  logic signed [14:0] s08_f_q;

  // Form coefficients in half LSBs
  assign middle_step_i = 15'(t1_i) - 15'(t2_i);
  assign c3_i = 15'(t3_i) - 15'(t0_i) + middle_step_i + (middle_step_i <<< 1);
  assign c2_i = (16'(t0_i) <<< 1) - 16'(t1_i) - (16'(t1_i) <<< 2) + (16'(t2_i) <<< 2) - 16'(t3_i);
  assign c1_i = 13'(t2_i) - 13'(t0_i);
  assign middle_step_q = 15'(t1_q) - 15'(t2_q);
  assign c3_q = 15'(t3_q) - 15'(t0_q) + middle_step_q + (middle_step_q <<< 1);
  assign c2_q = (16'(t0_q) <<< 1) - 16'(t1_q) - (16'(t1_q) <<< 2) + (16'(t2_q) <<< 2) - 16'(t3_q);
  assign c1_q = 13'(t2_q) - 13'(t0_q);

  always_ff @(posedge clk) begin
    s02_c3_i <= c3_i;
    s02_c2_i <= c2_i;
    s02_c1_i <= c1_i;
    s02_t1_i <= t1_i;
    s02_c3_q <= c3_q;
    s02_c2_q <= c2_q;
    s02_c1_q <= c1_q;
    s02_t1_q <= t1_q;
    s02_mu <= mu;
  end

  // Multiply C3 by mu
  always_ff @(posedge clk) begin
    s03_p3_i <= 25'(s02_c3_i) * 25'(signed'({1'b0, s02_mu}));
    s03_p3_q <= 25'(s02_c3_q) * 25'(signed'({1'b0, s02_mu}));
    s03_c2_i <= s02_c2_i;
    s03_c1_i <= s02_c1_i;
    s03_t1_i <= s02_t1_i;
    s03_c2_q <= s02_c2_q;
    s03_c1_q <= s02_c1_q;
    s03_t1_q <= s02_t1_q;
    s03_mu <= s02_mu;
  end

  // Round and add C2 (a bias of 511 below zero rounds ties away from zero)
  assign h2_sum_i = 26'(s03_p3_i) + (26'(s03_c2_i) <<< 10) + (s03_p3_i[24] ? 26'sd511 : 26'sd512);
  assign h2_sum_q = 26'(s03_p3_q) + (26'(s03_c2_q) <<< 10) + (s03_p3_q[24] ? 26'sd511 : 26'sd512);

  always_ff @(posedge clk) begin
    s04_h2_i <= 16'(h2_sum_i >>> 10);
    s04_h2_q <= 16'(h2_sum_q >>> 10);
    s04_c1_i <= s03_c1_i;
    s04_t1_i <= s03_t1_i;
    s04_c1_q <= s03_c1_q;
    s04_t1_q <= s03_t1_q;
    s04_mu <= s03_mu;
  end

  // Multiply H2 by mu
  always_ff @(posedge clk) begin
    s05_p2_i <= 26'(s04_h2_i) * 26'(signed'({1'b0, s04_mu}));
    s05_p2_q <= 26'(s04_h2_q) * 26'(signed'({1'b0, s04_mu}));
    s05_c1_i <= s04_c1_i;
    s05_t1_i <= s04_t1_i;
    s05_c1_q <= s04_c1_q;
    s05_t1_q <= s04_t1_q;
    s05_mu <= s04_mu;
  end

  // Round and add C1
  assign h1_sum_i = 25'(s05_p2_i) + (25'(s05_c1_i) <<< 10) + (s05_p2_i[25] ? 25'sd511 : 25'sd512);
  assign h1_sum_q = 25'(s05_p2_q) + (25'(s05_c1_q) <<< 10) + (s05_p2_q[25] ? 25'sd511 : 25'sd512);

  always_ff @(posedge clk) begin
    s06_h1_i <= 15'(h1_sum_i >>> 10);
    s06_h1_q <= 15'(h1_sum_q >>> 10);
    s06_t1_i <= s05_t1_i;
    s06_t1_q <= s05_t1_q;
    s06_mu <= s05_mu;
  end

  // Multiply H1 by mu
  always_ff @(posedge clk) begin
    s07_p1_i <= 25'(s06_h1_i) * 25'(signed'({1'b0, s06_mu}));
    s07_p1_q <= 25'(s06_h1_q) * 25'(signed'({1'b0, s06_mu}));
    s07_t1_i <= s06_t1_i;
    s07_t1_q <= s06_t1_q;
  end

  // Round and add C0, which is twice t1
  assign f_sum_i = s07_p1_i + (25'(s07_t1_i) <<< 11) + (s07_p1_i[24] ? 25'sd511 : 25'sd512);
  assign f_sum_q = s07_p1_q + (25'(s07_t1_q) <<< 11) + (s07_p1_q[24] ? 25'sd511 : 25'sd512);

  always_ff @(posedge clk) begin
    s08_f_i <= 15'(f_sum_i >>> 10);
    s08_f_q <= 15'(f_sum_q >>> 10);
  end

  assign f_i = s08_f_i;
  assign f_q = s08_f_q;

endmodule
