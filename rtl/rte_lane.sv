// Element lane

module rte_lane #(
  parameter int LANE = 0,
  parameter int ELEMENTS = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic        [1:0]   in_slot,
  input  logic        [191:0] in_data,
  input  logic        [2:0]   in_offset,
  input  logic        [9:0]   in_mu,
  input  logic        [9:0]   in_phase,
  input  logic        [15:0]  in_gain,
  output logic                out_valid,
  output logic        [1:0]   out_element,
  output logic signed [11:0]  out_i,
  output logic signed [11:0]  out_q
);

  localparam int FIRST_ELEMENT = 2 * LANE;
  localparam logic [1:0] FIRST_INDEX = 2'(FIRST_ELEMENT);
  localparam logic signed [11:0] SAMPLE_MAX = 12'sh7FF;
  localparam logic signed [11:0] SAMPLE_MIN = 12'sh800;

  // Registers from stage 01 (tap select) to stage 10 (rotation output) carry
  // the prefix sNN_, which the lane placement script selects them by.

  logic               element_present;
  logic        [95:0] taps;
  logic signed [14:0] f_i;
  logic signed [14:0] f_q;
  logic signed [15:0] r_i;
  logic signed [15:0] r_q;

  logic               s01_valid;
  logic        [1:0]  s01_slot;
  logic signed [11:0] s01_t0_i;
  logic signed [11:0] s01_t1_i;
  logic signed [11:0] s01_t2_i;
  logic signed [11:0] s01_t3_i;
  logic signed [11:0] s01_t0_q;
  logic signed [11:0] s01_t1_q;
  logic signed [11:0] s01_t2_q;
  logic signed [11:0] s01_t3_q;
  logic        [9:0]  s01_mu;
  logic        [9:0]  s01_phase;
  logic        [15:0] s01_gain;

  logic               s02_valid;
  logic        [1:0]  s02_slot;
  logic        [9:0]  s02_phase;
  logic        [15:0] s02_gain;
  logic               s03_valid;
  logic        [1:0]  s03_slot;
  logic        [9:0]  s03_phase;
  logic        [15:0] s03_gain;
  logic               s04_valid;
  logic        [1:0]  s04_slot;
  logic        [9:0]  s04_phase;
  logic        [15:0] s04_gain;
  logic               s05_valid;
  logic        [1:0]  s05_slot;
  logic        [9:0]  s05_phase;
  logic        [15:0] s05_gain;
  logic               s06_valid;
  logic        [1:0]  s06_slot;
  logic        [9:0]  s06_phase;
  logic        [15:0] s06_gain;
  logic               s07_valid;
  logic        [1:0]  s07_slot;
  logic        [9:0]  s07_phase;
  logic        [15:0] s07_gain;
  logic               s08_valid;
  logic        [1:0]  s08_slot;
  logic        [15:0] s08_gain;
  logic               s09_valid;
  logic        [1:0]  s09_slot;
  logic        [15:0] s09_gain;
  logic               s10_valid;
  logic        [1:0]  s10_slot;
  logic        [15:0] s10_gain;

  logic               weighted_valid;
  logic        [1:0]  weighted_slot;
  logic signed [31:0] weighted_i;
  logic signed [31:0] weighted_q;

  logic               sum_valid;
  logic        [1:0]  sum_slot;
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;

  logic signed [32:0] rounded_i;
  logic signed [32:0] rounded_q;
  logic signed [16:0] sample_i;
  logic signed [16:0] sample_q;
  logic               out_lane_element;

  // Drop slots of elements beyond ELEMENTS
  assign element_present = FIRST_ELEMENT + int'(in_slot[1]) < ELEMENTS;

  // Select four taps from offset o
  always_comb begin
    case (in_offset)
      3'd0: taps = in_data[95:0];
      3'd1: taps = in_data[119:24];
      3'd2: taps = in_data[143:48];
      3'd3: taps = in_data[167:72];
      default: taps = in_data[191:96];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s01_valid <= 1'b0;
      s01_slot <= 2'd0;
    end else begin
      s01_valid <= in_valid && element_present;
      s01_slot <= in_slot;
    end
  end

  always_ff @(posedge clk) begin
    s01_t0_i <= taps[11:0];
    s01_t0_q <= taps[23:12];
    s01_t1_i <= taps[35:24];
    s01_t1_q <= taps[47:36];
    s01_t2_i <= taps[59:48];
    s01_t2_q <= taps[71:60];
    s01_t3_i <= taps[83:72];
    s01_t3_q <= taps[95:84];
    s01_mu <= in_mu;
    s01_phase <= in_phase;
    s01_gain <= in_gain;
  end

  // Interpolate
  rte_farrow u_farrow (
    .clk  (clk),
    .t0_i (s01_t0_i),
    .t1_i (s01_t1_i),
    .t2_i (s01_t2_i),
    .t3_i (s01_t3_i),
    .t0_q (s01_t0_q),
    .t1_q (s01_t1_q),
    .t2_q (s01_t2_q),
    .t3_q (s01_t3_q),
    .mu   (s01_mu),
    .f_i  (f_i),
    .f_q  (f_q)
  );

  // Rotate by the carrier phase
  rte_rotator u_rotator (
    .clk   (clk),
    .phase (s07_phase),
    .f_i   (f_i),
    .f_q   (f_q),
    .r_i   (r_i),
    .r_q   (r_q)
  );

  // Delay control, phase and gain alongside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s02_valid <= 1'b0;
      s02_slot <= 2'd0;
      s03_valid <= 1'b0;
      s03_slot <= 2'd0;
      s04_valid <= 1'b0;
      s04_slot <= 2'd0;
      s05_valid <= 1'b0;
      s05_slot <= 2'd0;
      s06_valid <= 1'b0;
      s06_slot <= 2'd0;
      s07_valid <= 1'b0;
      s07_slot <= 2'd0;
      s08_valid <= 1'b0;
      s08_slot <= 2'd0;
      s09_valid <= 1'b0;
      s09_slot <= 2'd0;
      s10_valid <= 1'b0;
      s10_slot <= 2'd0;
    end else begin
      s02_valid <= s01_valid;
      s02_slot <= s01_slot;
      s03_valid <= s02_valid;
      s03_slot <= s02_slot;
      s04_valid <= s03_valid;
      s04_slot <= s03_slot;
      s05_valid <= s04_valid;
      s05_slot <= s04_slot;
      s06_valid <= s05_valid;
      s06_slot <= s05_slot;
      s07_valid <= s06_valid;
      s07_slot <= s06_slot;
      s08_valid <= s07_valid;
      s08_slot <= s07_slot;
      s09_valid <= s08_valid;
      s09_slot <= s08_slot;
      s10_valid <= s09_valid;
      s10_slot <= s09_slot;
    end
  end

  always_ff @(posedge clk) begin
    s02_phase <= s01_phase;
    s03_phase <= s02_phase;
    s04_phase <= s03_phase;
    s05_phase <= s04_phase;
    s06_phase <= s05_phase;
    s07_phase <= s06_phase;
    s02_gain <= s01_gain;
    s03_gain <= s02_gain;
    s04_gain <= s03_gain;
    s05_gain <= s04_gain;
    s06_gain <= s05_gain;
    s07_gain <= s06_gain;
    s08_gain <= s07_gain;
    s09_gain <= s08_gain;
    s10_gain <= s09_gain;
  end

  // Apply the gain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_valid <= 1'b0;
      weighted_slot <= 2'd0;
    end else begin
      weighted_valid <= s10_valid;
      weighted_slot <= s10_slot;
    end
  end

  always_ff @(posedge clk) begin
    weighted_i <= 32'(r_i) * 32'(signed'({1'b0, s10_gain}));
    weighted_q <= 32'(r_q) * 32'(signed'({1'b0, s10_gain}));
  end

  // Add scatterer 1 to scatterer 0 of the clock before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_slot <= 2'd0;
    end else begin
      sum_valid <= weighted_valid;
      sum_slot <= weighted_slot;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= 33'(weighted_i) + (weighted_slot[0] ? sum_i : 33'sd0);
    sum_q <= 33'(weighted_q) + (weighted_slot[0] ? sum_q : 33'sd0);
  end

  // Round and saturate the element sample
  assign rounded_i = sum_i + (sum_i[32] ? 33'sd32767 : 33'sd32768);
  assign rounded_q = sum_q + (sum_q[32] ? 33'sd32767 : 33'sd32768);
  assign sample_i = 17'(rounded_i >>> 16);
  assign sample_q = 17'(rounded_q >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane_element <= 1'b0;
    end else begin
      out_valid <= sum_valid && sum_slot[0];
      out_lane_element <= sum_slot[1];
    end
  end

  assign out_element = FIRST_INDEX + 2'(out_lane_element);

  always_ff @(posedge clk) begin
    if (sample_i > 17'(SAMPLE_MAX)) begin
      out_i <= SAMPLE_MAX;
    end else if (sample_i < 17'(SAMPLE_MIN)) begin
      out_i <= SAMPLE_MIN;
    end else begin
      out_i <= sample_i[11:0];
    end
    if (sample_q > 17'(SAMPLE_MAX)) begin
      out_q <= SAMPLE_MAX;
    end else if (sample_q < 17'(SAMPLE_MIN)) begin
      out_q <= SAMPLE_MIN;
    end else begin
      out_q <= sample_q[11:0];
    end
  end

endmodule
