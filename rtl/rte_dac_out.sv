// DAC output framing
module rte_dac_out #(
  parameter int ELEMENTS = 2,
  parameter int TILE_LATENCY = 15
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      set_start,
  input  logic [3:0]                out_valid,
  input  logic [3:0][1:0]           out_element,
  input  logic [3:0][11:0]          out_i,
  input  logic [3:0][11:0]          out_q,
  input  logic                      dac_frame,
  input  logic [4*ELEMENTS-1:0]     dac_mute,
  input  logic                      test_mute,
  output logic [24*ELEMENTS-1:0]    dac_data,
  output logic                      dac_strobe,
  output logic [4*ELEMENTS-1:0]     elem_mute,
  output logic                      frame_miss,
  output logic                      frame_early,
  output logic [1:0]                frame_wait
);

  localparam int SET_ELEMENTS = 4 * ELEMENTS;
  localparam int BEAT_BITS = 24 * ELEMENTS;
  localparam int MARKER_STAGES = TILE_LATENCY + 1;

  logic                              dac_port_frame;
  logic [SET_ELEMENTS-1:0]           dac_port_mute;
  logic [BEAT_BITS-1:0]              dac_port_data;
  logic                              dac_port_strobe;
  logic [3:0]                        collect_valid;
  logic [3:0][1:0]                   collect_element;
  logic [3:0][23:0]                  collect_sample;
  // Each tile's set is written under its own gated clock
  logic [ELEMENTS-1:0][23:0]         set_sample [4];
  logic [MARKER_STAGES-1:0]          marker;
  logic                              set_arrives;
  logic                              pending;
  logic [1:0]                        pending_age;
  logic                              frame_start;
  logic                              take;
  logic                              frame_active;
  logic [1:0]                        beat;
  logic                              frame_has_set;
  logic [SET_ELEMENTS-1:0]           frame_zero;
  logic [SET_ELEMENTS-1:0]           start_zero;
  logic [SET_ELEMENTS-1:0]           beat_zero;
  logic [SET_ELEMENTS-1:0][3:0]      mute_frames;
  logic [BEAT_BITS-1:0]              beat_hold;
  logic [3:0][BEAT_BITS-1:0]         beat_sample;
  logic [3:0][BEAT_BITS-1:0]         beat_keep;
  logic [BEAT_BITS-1:0]              launch_data;
  logic                              launch_strobe;
  logic [BEAT_BITS-1:0]              hold_data;
  logic                              load_hold;
  logic [3:0]                        set_enable;
  logic                              hold_enable;
  logic                              mute_enable;
  logic [3:0]                        set_clk;
  logic                              hold_clk;
  logic                              mute_clk;

  // Register the DAC input ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_port_frame <= 1'b0;
      dac_port_mute <= '0;
    end else begin
      dac_port_frame <= dac_frame;
      dac_port_mute <= dac_mute;
    end
  end

  // Collect the tiles' element samples towards the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_valid <= 4'd0;
      collect_element <= '0;
      collect_sample <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        collect_valid[t] <= out_valid[t];
        collect_element[t] <= out_element[t];
        collect_sample[t] <= {out_q[t], out_i[t]};
      end
    end
  end

  // Clock each tile's set only when the tile delivers a sample
  for (genvar t = 0; t < 4; t++) begin : g_set
    assign set_enable[t] = collect_valid[t];

    rte_clock_gate u_set_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (set_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (set_clk[t])
    );

    always_ff @(posedge set_clk[t] or negedge rst_n) begin
      if (!rst_n) begin
        set_sample[t] <= '0;
      end else begin
        for (int e = 0; e < ELEMENTS; e++) begin
          if (collect_valid[t] && (collect_element[t] == 2'(e))) begin
            set_sample[t][e] <= collect_sample[t];
          end
        end
      end
    end

    // Check that the closed gate holds the set
    assert property (@(posedge clk) disable iff (!rst_n || scan_en) !set_enable[t] |=> $stable(set_sample[t]));
  end

  // Time each set from its own window, not from out_valid, because a tile with both elements muted stops
  // its lane clock and sends nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= '0;
    end else begin
      marker <= {marker[MARKER_STAGES-2:0], set_start};
    end
  end

  assign set_arrives = marker[MARKER_STAGES-1];

  // Ignore a frame sync while beats 1 to 3 of a frame are still due
  assign frame_start = dac_port_frame && !frame_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_early <= 1'b0;
    end else begin
      frame_early <= dac_port_frame && frame_active;
    end
  end

  // Hold one set until a frame takes it or a newer set replaces it
  assign take = frame_start && pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      frame_miss <= 1'b0;
    end else begin
      pending <= set_arrives || (pending && !take);
      frame_miss <= set_arrives && pending && !take;
    end
  end

  // Count the clocks that the held set waits, saturating at three
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_age <= 2'd0;
      frame_wait <= 2'd0;
    end else begin
      if (set_arrives) begin
        pending_age <= 2'd0;
      end else if (pending && (pending_age != 2'd3)) begin
        pending_age <= pending_age + 2'd1;
      end
      if (take) begin
        frame_wait <= pending_age;
      end
    end
  end

  // Order the set by beat, first-finished elements first
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < ELEMENTS; h++) begin
        beat_sample[b][24*h +: 24] = set_sample[(b*ELEMENTS + h) % 4][(b*ELEMENTS + h) / 4];
      end
    end
  end

  // Zero an element muted at this frame start or any of the eight before
  always_comb begin
    for (int k = 0; k < SET_ELEMENTS; k++) begin
      start_zero[k] = dac_port_mute[k] || (mute_frames[k] != 4'd0);
    end
  end

  // Clock the mutes at a frame start, and in every clock of a memory test
  assign mute_enable = frame_start || test_mute;

  rte_clock_gate u_mute_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (mute_enable),
    .test_enable (scan_en),
    .gated_clk   (mute_clk)
  );

  // Gate the lanes by the mute sampled at the frame start, so that a mute pulse between two frame starts
  // never stops a lane whose samples are still sent. A memory test mutes every lane at once instead, and holds
  // each history full, since frames may be stopped for the whole test.
  always_ff @(posedge mute_clk or negedge rst_n) begin
    if (!rst_n) begin
      mute_frames <= '0;
      elem_mute <= '0;
    end else if (test_mute) begin
      elem_mute <= '1;
      mute_frames <= {SET_ELEMENTS{4'd8}};
    end else if (frame_start) begin
      elem_mute <= dac_port_mute;
      for (int k = 0; k < SET_ELEMENTS; k++) begin
        if (dac_port_mute[k]) begin
          mute_frames[k] <= 4'd8;
        end else if (mute_frames[k] != 4'd0) begin
          mute_frames[k] <= mute_frames[k] - 4'd1;
        end
      end
    end
  end

  // Mask each beat by the frame's zeroed elements, and every beat during a memory test
  assign beat_zero = (frame_start ? start_zero : frame_zero) | {SET_ELEMENTS{test_mute}};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int h = 0; h < ELEMENTS; h++) begin
        if (beat_zero[((b*ELEMENTS + h) % 4)*ELEMENTS + (b*ELEMENTS + h) / 4]) begin
          beat_keep[b][24*h +: 24] = 24'd0;
        end else begin
          beat_keep[b][24*h +: 24] = {24{1'b1}};
        end
      end
    end
  end

  // Launch beat b of a frame that starts at edge t from edge t+1+b. A frame takes a set as soon as its
  // element 0 samples are here, because the element 1 samples follow two clocks later, in time for beat 2.
  // Beats 1 and 3 leave from a hold register, since the next set may overwrite the collection meanwhile.
  always_comb begin
    launch_data = '0;
    launch_strobe = 1'b0;
    load_hold = 1'b0;
    hold_data = beat_sample[1];
    if (frame_start) begin
      launch_strobe = take;
      launch_data = take ? (beat_sample[0] & beat_keep[0]) : '0;
      load_hold = 1'b1;
      hold_data = beat_sample[1];
    end else if (frame_active) begin
      launch_strobe = frame_has_set;
      case (beat)
        2'd1: begin
          launch_data = frame_has_set ? (beat_hold & beat_keep[1]) : '0;
        end
        2'd2: begin
          launch_data = frame_has_set ? (beat_sample[2] & beat_keep[2]) : '0;
          load_hold = 1'b1;
          hold_data = beat_sample[3];
        end
        default: begin
          launch_data = frame_has_set ? (beat_hold & beat_keep[3]) : '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      beat <= 2'd0;
      frame_has_set <= 1'b0;
      frame_zero <= '0;
    end else if (frame_start) begin
      frame_active <= 1'b1;
      beat <= 2'd1;
      frame_has_set <= take;
      frame_zero <= start_zero;
    end else if (frame_active) begin
      frame_active <= (beat != 2'd3);
      beat <= beat + 2'd1;
    end
  end

  // Clock the hold register only in the clocks that load it
  assign hold_enable = load_hold;

  rte_clock_gate u_hold_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (hold_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_hold <= '0;
    end else if (load_hold) begin
      beat_hold <= hold_data;
    end
  end

  // Check that the closed gates hold the mutes and the hold register
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !mute_enable |=> $stable({mute_frames, elem_mute}));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !hold_enable |=> $stable(beat_hold));

  // Register the DAC output ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_port_data <= '0;
      dac_port_strobe <= 1'b0;
    end else begin
      dac_port_data <= launch_data;
      dac_port_strobe <= launch_strobe;
    end
  end

  // Check that unmuted tiles deliver element 0 when the set timing expects it
  for (genvar t = 0; t < 4; t++) begin : g_timing_check
    assert property (@(posedge clk) disable iff (!rst_n)
      (elem_mute[t*ELEMENTS +: ELEMENTS] != '0) || (mute_frames[t*ELEMENTS +: ELEMENTS] != '0)
      || ((out_valid[t] && (out_element[t] == 2'd0)) == marker[TILE_LATENCY-1]));
  end

  assign dac_data = dac_port_data;
  assign dac_strobe = dac_port_strobe;

endmodule
