// Path unit

module rte_path_unit #(
  parameter  int ELEMENTS = 2,
  localparam int LANES = (ELEMENTS + 1) / 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           scn_update,
  input  logic                           scn_valid,
  input  logic [2:0]                     scn_index,
  input  logic [25:0]                    scn_data,
  input  logic                           scn_restart,

  output logic                           step_start,
  input  logic [ELEMENTS-1:0][2:0][25:0] element_position,
  input  logic [2:0][25:0]               transmit_position,
  input  logic [23:0]                    delay_scale,
  input  logic [31:0]                    phase_scale,
  input  logic [21:0]                    delay_offset,

  input  logic                           win_valid,
  input  logic                           win_scatterer,
  input  logic [1:0]                     win_slot,
  input  logic [10:0]                    win_base,

  output logic [LANES-1:0][2:0]          lane_offset,
  output logic [LANES-1:0][9:0]          lane_mu,
  output logic [LANES-1:0][9:0]          lane_phase,
  output logic [LANES-1:0][15:0]         lane_gain,

  output logic                           ref_valid,
  output logic [10:0]                    ref_base0,
  output logic [10:0]                    ref_base1,
  output logic                           tap_clamp,
  output logic                           delay_clamp
);

  localparam int PAIRS = 2 * ELEMENTS;
  localparam int TARGET_BITS = ELEMENTS > 1 ? 2 : 1;
  localparam int PAIR_BITS = PAIRS > 4 ? 3 : PAIRS > 2 ? 2 : 1;
  localparam logic [TARGET_BITS-1:0] LAST_TARGET = TARGET_BITS'(ELEMENTS);
  localparam logic signed [29:0] DELAY_MIN = 30'sd65536;
  localparam logic signed [29:0] DELAY_MAX = 30'sd133693440;

  // Start from a delay of one sample and phase 0, biased like the computed ends
  localparam logic [26:0] START_DELAY = 27'd65568;
  localparam logic [31:0] START_PHASE = 32'h0020_0000;

  // Step words
  logic [1:0][2:0][25:0]         position;
  logic [1:0][15:0]              step_gain;
  logic                          step_restart;

  // Path schedule
  logic                          busy;
  logic                          front_active;
  logic [1:0]                    front_coord;
  logic                          front_scatterer;
  logic [TARGET_BITS-1:0]        front_target;
  logic                          front_last;
  logic [ELEMENTS:0][2:0][25:0]  reference;
  logic [2:0][25:0]              reference_point;
  logic [25:0]                   point_coord;
  logic [25:0]                   reference_coord;
  logic [26:0]                   difference;
  logic [25:0]                   negated;

  logic                          magnitude_valid;
  logic                          magnitude_first;
  logic                          magnitude_last;
  logic [25:0]                   magnitude;
  logic                          square_valid;
  logic                          square_first;
  logic                          square_last;
  logic [34:0]                   square_low;
  logic [34:0]                   square_middle;
  logic [33:0]                   square_high;
  logic                          sum_valid;
  logic [53:0]                   sum;

  logic                          root_start;
  logic                          root_busy;
  logic                          root_bit_valid;
  logic                          root_bit_first;
  logic                          root_done;
  logic [25:0]                   unused_root;
  logic                          root_bit;
  logic                          root_scatterer;
  logic [TARGET_BITS-1:0]        root_target;
  logic [50:0]                   delay_product;
  logic [31:0]                   phase_product;

  logic                          combine_valid;
  logic                          combine_scatterer;
  logic [TARGET_BITS-1:0]        combine_target;
  logic [50:0]                   transmit_delay;
  logic [31:0]                   transmit_phase;
  logic [29:0]                   delay_rounded;

  logic                          clamp_valid;
  logic                          clamp_scatterer;
  logic [TARGET_BITS-1:0]        clamp_target;
  logic [PAIR_BITS-1:0]          clamp_pair;
  logic signed [29:0]            delay_signed;
  logic [31:0]                   path_phase;
  logic [26:0]                   delay_clamped;
  logic [26:0]                   delay_biased;
  logic                          delay_outside;
  logic [10:0]                   delay_whole;
  logic                          finish;
  logic                          report;
  logic [1:0][10:0]              step_min;
  logic [1:0][10:0]              end_min;
  logic [1:0][10:0]              tile_min;

  // Computed and interpolated ends
  logic                          step_ready;
  logic                          zero_step;
  logic                          boundary;
  logic                          restart_now;
  logic                          advance;
  logic [1:0][15:0]              gain;
  logic [26:0]                   computed_delay [PAIRS];
  logic [31:0]                   computed_phase [PAIRS];
  logic [27:0]                   delay_step [PAIRS];
  logic [31:0]                   phase_step [PAIRS];
  logic [32:0]                   delay_acc [PAIRS];
  logic [37:0]                   phase_acc [PAIRS];
  logic [LANES-1:0]              lane_clamp;

  // Clock gates
  logic                          step_enable;
  logic                          sum_enable;
  logic                          product_enable;
  logic                          transmit_enable;
  logic                          computed_enable;
  logic                          boundary_enable;
  logic                          accumulator_enable;
  logic                          step_clk;
  logic                          sum_clk;
  logic                          product_clk;
  logic                          transmit_clk;
  logic                          computed_clk;
  logic                          boundary_clk;
  logic                          accumulator_clk;

  // Open each gate in the clocks in which its registers load
  assign step_enable = scn_valid;
  assign sum_enable = square_valid;
  assign product_enable = root_bit_valid;
  assign transmit_enable = combine_valid && (combine_target == '0);
  assign computed_enable = clamp_valid;
  assign boundary_enable = boundary;
  assign accumulator_enable = boundary || advance;

  rte_clock_gate u_step_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  rte_clock_gate u_sum_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  rte_clock_gate u_product_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  rte_clock_gate u_transmit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (transmit_enable),
    .test_enable (scan_en),
    .gated_clk   (transmit_clk)
  );

  rte_clock_gate u_computed_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (computed_enable),
    .test_enable (scan_en),
    .gated_clk   (computed_clk)
  );

  rte_clock_gate u_boundary_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (boundary_enable),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  rte_clock_gate u_accumulator_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Capture the step words
  assign step_start = scn_valid && scn_index == 3'd7;

  always_ff @(posedge step_clk) begin
    if (scn_valid && scn_index[1:0] != 2'd3) begin
      position[scn_index[2]][scn_index[1:0]] <= scn_data;
    end
    if (scn_valid && scn_index[1:0] == 2'd3) begin
      step_gain[scn_index[2]] <= scn_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_restart <= 1'b0;
    end else if (step_start) begin
      step_restart <= scn_restart;
    end
  end

  // Issue the three coordinates of one path at a time
  // Paths run scatterer by scatterer, the transmit path (target 0) ahead of the element paths that add to it.
  assign front_last = front_scatterer && front_target == LAST_TARGET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      front_active <= 1'b0;
      front_coord <= 2'd0;
      front_scatterer <= 1'b0;
      front_target <= '0;
    end else if (step_start) begin
      busy <= 1'b1;
      front_active <= 1'b1;
      front_coord <= 2'd0;
      front_scatterer <= 1'b0;
      front_target <= '0;
    end else begin
      if (front_active) begin
        front_coord <= front_coord + 2'd1;
        front_active <= front_coord != 2'd2;
      end
      if (root_start && !front_last) begin
        front_active <= 1'b1;
        front_coord <= 2'd0;
        if (front_target == LAST_TARGET) begin
          front_scatterer <= 1'b1;
          front_target <= '0;
        end else begin
          front_target <= front_target + 1'b1;
        end
      end
      if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // Pick the coordinate of the scatterer and of the reference point
  assign reference = {element_position, transmit_position};

  always_comb begin
    reference_point = reference[0];
    for (int t = 1; t <= ELEMENTS; t++) begin
      if (front_target == TARGET_BITS'(t)) begin
        reference_point = reference[t];
      end
    end
    case (front_coord)
      2'd0: begin
        point_coord = position[front_scatterer][0];
        reference_coord = reference_point[0];
      end
      2'd1: begin
        point_coord = position[front_scatterer][1];
        reference_coord = reference_point[1];
      end
      default: begin
        point_coord = position[front_scatterer][2];
        reference_coord = reference_point[2];
      end
    endcase
  end

  // Subtract the reference point and take the magnitude
  assign difference = {point_coord[25], point_coord} - {reference_coord[25], reference_coord};
  assign negated = 26'(-difference);

  // Square in three slices of the multiplier and add up the three squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      magnitude_valid <= front_active && !step_start;
      magnitude_first <= front_coord == 2'd0;
      magnitude_last <= front_coord == 2'd2;
      square_valid <= magnitude_valid && !step_start;
      square_first <= magnitude_first;
      square_last <= magnitude_last;
      if (step_start || root_start) begin
        sum_valid <= 1'b0;
      end else if (square_valid && square_last) begin
        sum_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    magnitude <= difference[26] ? negated : difference[25:0];
    square_low <= 35'(magnitude) * 35'(magnitude[8:0]);
    square_middle <= 35'(magnitude) * 35'(magnitude[17:9]);
    square_high <= 34'(magnitude) * 34'(magnitude[25:18]);
  end

  always_ff @(posedge sum_clk) begin
    if (square_valid) begin
      sum <= (square_first ? 54'd0 : sum) + 54'(square_low) + {10'd0, square_middle, 9'd0}
           + {2'b00, square_high, 18'd0};
    end
  end

  // Take the root, one bit a clock
  assign root_start = sum_valid && !root_busy;

  rte_isqrt u_isqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (root_start),
    .radicand  (sum),
    .busy      (root_busy),
    .bit_valid (root_bit_valid),
    .bit_first (root_bit_first),
    .done      (root_done),
    .root      ({unused_root, root_bit})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_scatterer <= 1'b0;
      root_target <= '0;
    end else if (root_start) begin
      root_scatterer <= front_scatterer;
      root_target <= front_target;
    end
  end

  // Scale the root as its bits arrive, most significant first
  always_ff @(posedge product_clk) begin
    if (root_bit_valid) begin
      delay_product <= (root_bit_first ? 51'd0 : {delay_product[49:0], 1'b0})
                     + (root_bit ? 51'(delay_scale) : 51'd0);
      phase_product <= (root_bit_first ? 32'd0 : {phase_product[30:0], 1'b0})
                     + (root_bit ? phase_scale : 32'd0);
    end
  end

  // Keep the transmit terms, add them to each element path
  // The offset goes in at bit 24 with the rounding half, so that one adder gives the rounded delay less the offset.
  assign delay_rounded = 30'((54'(transmit_delay) + 54'(delay_product) + 54'h80_0000
                              - {8'd0, delay_offset, 24'd0}) >> 24);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid <= 1'b0;
      combine_scatterer <= 1'b0;
      combine_target <= '0;
      clamp_valid <= 1'b0;
      clamp_scatterer <= 1'b0;
      clamp_target <= '0;
    end else begin
      combine_valid <= root_done;
      combine_scatterer <= root_scatterer;
      combine_target <= root_target;
      clamp_valid <= combine_valid && combine_target != '0;
      clamp_scatterer <= combine_scatterer;
      clamp_target <= combine_target;
    end
  end

  always_ff @(posedge transmit_clk) begin
    if (combine_valid && combine_target == '0) begin
      transmit_delay <= delay_product;
      transmit_phase <= phase_product;
    end
  end

  always_ff @(posedge clk) begin
    delay_signed <= signed'(delay_rounded);
    path_phase <= transmit_phase + phase_product;
  end

  // Clamp the delay and note the whole samples that the interpolation gives for it
  always_comb begin
    delay_outside = 1'b1;
    if (delay_signed < DELAY_MIN) begin
      delay_clamped = 27'(DELAY_MIN);
    end else if (delay_signed > DELAY_MAX) begin
      delay_clamped = 27'(DELAY_MAX);
    end else begin
      delay_clamped = delay_signed[26:0];
      delay_outside = 1'b0;
    end
  end

  assign delay_biased = delay_clamped + 27'd32;
  assign delay_whole = delay_biased[26:16];
  assign delay_clamp = clamp_valid && delay_outside && step_gain[clamp_scatterer] != 16'd0;
  assign clamp_pair = PAIR_BITS'({clamp_target - 1'b1, clamp_scatterer});
  assign finish = clamp_valid && clamp_scatterer && clamp_target == LAST_TARGET;

  // Track the smallest whole delay of each scatterer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_min <= {2{11'h7FF}};
      report <= 1'b0;
    end else begin
      report <= finish;
      if (step_start) begin
        step_min <= {2{11'h7FF}};
      end else if (clamp_valid && delay_whole < step_min[clamp_scatterer]) begin
        step_min[clamp_scatterer] <= delay_whole;
      end
    end
  end

  // Report the tile minimum, from the new end alone after a zero step
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      tile_min[s] = step_min[s];
      if (!zero_step && end_min[s] < step_min[s]) begin
        tile_min[s] = end_min[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_valid <= 1'b0;
      ref_base0 <= 11'd0;
      ref_base1 <= 11'd0;
    end else begin
      ref_valid <= report;
      if (report) begin
        ref_base0 <= tile_min[0] - 11'd1;
        ref_base1 <= tile_min[1] - 11'd1;
      end
    end
  end

  // Hold the step until its boundary
  assign zero_step = step_restart;
  assign boundary = scn_update && step_ready;
  assign restart_now = boundary && zero_step;
  assign advance = win_valid && win_slot == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_ready <= 1'b0;
    end else if (finish) begin
      step_ready <= 1'b1;
    end else if (step_start || scn_update) begin
      step_ready <= 1'b0;
    end
  end

  always_ff @(posedge boundary_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= '0;
      end_min <= {2{11'd1}};
    end else if (boundary) begin
      gain <= step_gain;
      end_min <= step_min;
    end
  end

  // Check that every step is done before the next boundary
  assert property (@(posedge clk) disable iff (!rst_n) scn_update |-> !busy);

  // Check that closed gates hold their registers
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !step_enable |=> $stable({position, step_gain}));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !sum_enable |=> $stable(sum));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !product_enable |=> $stable({delay_product, phase_product}));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !transmit_enable |=> $stable({transmit_delay, transmit_phase}));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !boundary_enable |=> $stable({gain, end_min}));

  // Interpolate each (element, scatterer) pair
  // The accumulators carry the rounding half of d, mu and p, and the computed ends carry the same half times
  // 1/64, so that both are read without an adder. After the 64 samples of an update the accumulators hold 64
  // times the end, so at a boundary they stand in for the old end.
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    always_ff @(posedge computed_clk) begin
      if (clamp_valid && clamp_pair == PAIR_BITS'(p)) begin
        computed_delay[p] <= delay_biased;
        computed_phase[p] <= path_phase + 32'h0020_0000;
      end
    end

    always_ff @(posedge boundary_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_step[p] <= 28'd0;
        phase_step[p] <= 32'd0;
      end else if (boundary) begin
        if (zero_step) begin
          delay_step[p] <= 28'd0;
          phase_step[p] <= 32'd0;
        end else begin
          delay_step[p] <= 28'(computed_delay[p]) - 28'(delay_acc[p][32:6]);
          phase_step[p] <= computed_phase[p] - phase_acc[p][37:6];
        end
      end
    end

    always_ff @(posedge accumulator_clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_acc[p] <= {START_DELAY, 6'd0};
        phase_acc[p] <= {START_PHASE, 6'd0};
      end else if (boundary) begin
        if (zero_step) begin
          delay_acc[p] <= {computed_delay[p], 6'd0};
          phase_acc[p] <= {computed_phase[p], 6'd0};
        end
      end else if (advance) begin
        delay_acc[p] <= delay_acc[p] + {{5{delay_step[p][27]}}, delay_step[p]};
        phase_acc[p] <= phase_acc[p] + {{6{phase_step[p][31]}}, phase_step[p]};
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || scan_en) !computed_enable
      |=> $stable({computed_delay[p], computed_phase[p]}));
    assert property (@(posedge clk) disable iff (!rst_n || scan_en) !boundary_enable |=> $stable({delay_step[p], phase_step[p]}));
    assert property (@(posedge clk) disable iff (!rst_n || scan_en) !accumulator_enable |=> $stable({delay_acc[p], phase_acc[p]}));
  end

  // Feed each lane the terms of its slot
  for (genvar l = 0; l < LANES; l++) begin : g_feed
    logic                 present;
    logic [PAIR_BITS-1:0] pair;
    logic [10:0]          whole;
    logic [11:0]          offset;

    assign present = 2 * l + int'(win_slot[1]) < ELEMENTS;
    assign pair = present ? PAIR_BITS'({win_slot[1], win_scatterer} + 4 * l) : PAIR_BITS'(4 * l + int'(win_scatterer));

    // Read a zero step straight from the computed ends in its first clock, before the accumulators take it
    always_comb begin
      if (restart_now) begin
        whole = computed_delay[pair][26:16];
        lane_mu[l] = computed_delay[pair][15:6];
        lane_phase[l] = computed_phase[pair][31:22];
      end else begin
        whole = delay_acc[pair][32:22];
        lane_mu[l] = delay_acc[pair][21:12];
        lane_phase[l] = phase_acc[pair][37:28];
      end
      lane_gain[l] = boundary ? step_gain[win_scatterer] : gain[win_scatterer];
    end

    // Count the taps from the window base, o = d - 1 - base
    // A clamp counts only where the update's gain is not zero, muted lanes included.
    assign offset = {1'b0, whole} + {1'b1, ~win_base};

    always_comb begin
      lane_clamp[l] = win_valid && present && lane_gain[l] != 16'd0;
      if (offset[11]) begin
        lane_offset[l] = 3'd0;
      end else if (offset > 12'd4) begin
        lane_offset[l] = 3'd4;
      end else begin
        lane_offset[l] = offset[2:0];
        lane_clamp[l] = 1'b0;
      end
    end
  end

  assign tap_clamp = |lane_clamp;

endmodule
