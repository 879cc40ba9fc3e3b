// Scenario sequencer
module rte_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         update_start,
  input  logic         run,
  input  logic         sweep_trigger,
  input  logic         commit_request,
  input  logic [7:0]   commit_address,
  input  logic [191:0] commit_data,
  output logic         commit_done,
  output logic         memory_enable,
  output logic         memory_write,
  output logic [7:0]   memory_address,
  output logic [191:0] memory_write_data,
  input  logic [191:0] memory_read_data,
  output logic         word_valid,
  output logic [2:0]   word_index,
  output logic [31:0]  word_data,
  output logic         word_restart
);

  localparam logic [3:0] PhaseReadSecond = 4'd1;
  localparam logic [3:0] PhaseUpdateFirst = 4'd2;
  localparam logic [3:0] PhaseUpdateSecond = 4'd3;
  localparam logic [3:0] PhaseWordFirst = 4'd4;
  localparam logic [3:0] PhaseWordLast = 4'd11;

  logic                   trigger_port;
  logic                   pending;
  logic                   take_restart;
  logic                   step_run;
  logic                   step_restart;
  logic [3:0]             phase;
  logic                   reading;
  logic                   read_scatterer;
  logic [6:0]             read_index;
  logic                   commit_grant;
  logic [1:0][2:0][33:0]  acc;
  logic [1:0][2:0][25:0]  velocity;
  logic [1:0][15:0]       gain;
  logic [1:0][15:0]       remaining;
  logic [1:0]             last;
  logic [1:0][6:0]        index;
  logic                   update_now;
  logic                   update_scatterer;
  logic                   load_now;
  logic                   advance_now;
  logic [2:0]             word;
  logic [33:0]            word_acc;
  logic                   round_up;
  logic [26:0]            rounded;
  logic [25:0]            position;
  logic                   step_enable;
  logic                   step_clk;

  // Register the sweep trigger port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_port <= 1'b0;
    end else begin
      trigger_port <= sweep_trigger;
    end
  end

  // Keep a restart pending after reset, a trigger, or while stopped
  assign take_restart = update_start && run && pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b1;
    end else begin
      pending <= (pending && !take_restart) || trigger_port || !run;
    end
  end

  // Step through the phases of one update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 4'd0;
      step_run <= 1'b0;
      step_restart <= 1'b0;
    end else if (update_start) begin
      phase <= PhaseReadSecond;
      step_run <= run;
      step_restart <= take_restart;
    end else if (phase == PhaseWordLast) begin
      phase <= 4'd0;
    end else if (phase != 4'd0) begin
      phase <= phase + 4'd1;
    end
  end

  // Read the next waypoint of each scatterer in the first two clocks
  assign reading = update_start || (phase == PhaseReadSecond);
  assign read_scatterer = (phase == PhaseReadSecond);

  always_comb begin
    if (update_start ? take_restart : step_restart) begin
      read_index = 7'd0;
    end else begin
      read_index = index[read_scatterer] + 7'd1;
    end
  end

  // Let a commit use the memory outside the reads
  assign commit_grant = commit_request && !commit_done && !reading;

  always_comb begin
    if (reading) begin
      memory_enable = update_start ? run : step_run;
      memory_write = 1'b0;
      memory_address = {read_scatterer, read_index};
    end else begin
      memory_enable = commit_grant;
      memory_write = 1'b1;
      memory_address = commit_address;
    end
  end

  assign memory_write_data = commit_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_done <= 1'b0;
    end else begin
      commit_done <= commit_grant;
    end
  end

  // Decide the step of one scatterer once its waypoint is read
  assign update_now = step_run && ((phase == PhaseUpdateFirst) || (phase == PhaseUpdateSecond));
  assign update_scatterer = (phase == PhaseUpdateSecond);
  assign load_now = step_restart || ((remaining[update_scatterer] == 16'd0) && !last[update_scatterer]);
  assign advance_now = (remaining[update_scatterer] != 16'd0);

  // Clock the step state only in its two update clocks
  assign step_enable = update_now;

  rte_clock_gate u_step_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= '0;
      velocity <= '0;
      gain <= '0;
      remaining <= '0;
      last <= '0;
      index <= '0;
    end else if (update_now) begin
      if (load_now) begin
        for (int axis = 0; axis < 3; axis++) begin
          acc[update_scatterer][axis] <= {memory_read_data[26*axis +: 26], 8'd0};
          velocity[update_scatterer][axis] <= memory_read_data[78 + 26*axis +: 26];
        end
        gain[update_scatterer] <= memory_read_data[171:156];
        if (memory_read_data[187:172] == 16'd0) begin
          remaining[update_scatterer] <= 16'd0;
        end else begin
          remaining[update_scatterer] <= memory_read_data[187:172] - 16'd1;
        end
        last[update_scatterer] <= memory_read_data[188];
        index[update_scatterer] <= step_restart ? 7'd0 : index[update_scatterer] + 7'd1;
      end else if (advance_now) begin
        for (int axis = 0; axis < 3; axis++) begin
          acc[update_scatterer][axis] <= acc[update_scatterer][axis] + {{8{velocity[update_scatterer][axis][25]}}, velocity[update_scatterer][axis]};
        end
        remaining[update_scatterer] <= remaining[update_scatterer] - 16'd1;
      end
    end
  end

  // Round the position to nearest, ties away from zero, and saturate
  assign word = 3'(phase - PhaseWordFirst);
  assign word_acc = acc[word[2]][(word[1:0] == 2'd3) ? 2'd0 : word[1:0]];
  assign round_up = word_acc[7] && (!word_acc[33] || (word_acc[6:0] != 7'd0));
  assign rounded = {word_acc[33], word_acc[33:8]} + {26'd0, round_up};

  always_comb begin
    if (!rounded[26] && rounded[25]) begin
      position = 26'h1ffffff;
    end else begin
      position = rounded[25:0];
    end
  end

  // Send the eight words of the step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_index <= 3'd0;
      word_data <= 32'd0;
      word_restart <= 1'b0;
    end else if ((phase >= PhaseWordFirst) && (phase <= PhaseWordLast)) begin
      word_valid <= 1'b1;
      word_index <= word;
      word_restart <= step_restart;
      if (word[1:0] == 2'd3) begin
        word_data <= {16'd0, step_run ? gain[word[2]] : 16'd0};
      end else begin
        word_data <= {{6{position[25]}}, position};
      end
    end else begin
      word_valid <= 1'b0;
      word_index <= 3'd0;
      word_data <= 32'd0;
      word_restart <= 1'b0;
    end
  end

  // Check that the closed gate holds the step state
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !step_enable
    |=> $stable({acc, velocity, gain, remaining, last, index}));

endmodule
