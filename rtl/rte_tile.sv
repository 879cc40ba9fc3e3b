// Wrangel-RTE tile

module rte_tile #(
  parameter int ELEMENTS = rte_pkg::ELEMENTS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out,

  input  logic                win_valid,
  input  logic                win_scatterer,
  input  logic [1:0]          win_slot,
  input  logic [10:0]         win_base,
  input  logic [191:0]        win_data,

  input  logic                scn_update,
  input  logic                scn_valid,
  input  logic [2:0]          scn_index,
  input  logic [31:0]         scn_data,
  input  logic                scn_restart,

  input  logic                cfg_sel,
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata,
  output logic                cfg_ready,

  output logic                ref_valid,
  output logic [10:0]         ref_base0,
  output logic [10:0]         ref_base1,

  output logic                out_valid,
  output logic [1:0]          out_element,
  output logic [11:0]         out_i,
  output logic [11:0]         out_q,
  input  logic [ELEMENTS-1:0] elem_mute
);

  localparam int LANES = (ELEMENTS + 1) / 2;

  // Stop elaboration at any size but two elements
  // The DAC framing takes two elements a tile, and with three the step's ref_valid comes too late for the next update.
  // The check is a constant function because Verilator only warns on a $fatal in a generate block when its warnings
  // are not fatal, as in the bench, but stops on a constant that it cannot evaluate.
  function automatic int checked_elements(int elements);
    if (elements != 2) begin
      $fatal(1, "rte_tile: ELEMENTS = %0d is not supported, the only supported value is ELEMENTS = 2", elements);
    end
    return elements;
  endfunction

  localparam int CHECKED_ELEMENTS = checked_elements(ELEMENTS);

  // Lane outputs stay masked this many clocks after the lane clock restarts, to flush the 13 stages that stood
  // still while it was off.
  localparam logic [3:0] LANE_SETTLE = 4'd15;

  logic                           win_valid_q;
  logic                           win_scatterer_q;
  logic [1:0]                     win_slot_q;
  logic [10:0]                    win_base_q;
  logic [191:0]                   win_data_q;
  logic                           scn_update_q;
  logic                           scn_valid_q;
  logic [2:0]                     scn_index_q;
  logic [25:0]                    scn_data_q;
  logic                           scn_restart_q;
  logic                           cfg_sel_q;
  logic                           cfg_valid_q;
  logic                           cfg_write_q;
  logic [7:2]                     cfg_addr_q;
  logic [31:0]                    cfg_wdata_q;

  logic                           step_start;
  logic [ELEMENTS-1:0][2:0][25:0] element_position;
  logic [2:0][25:0]               transmit_position;
  logic [23:0]                    delay_scale;
  logic [31:0]                    phase_scale;
  logic [21:0]                    delay_offset;
  logic                           tap_clamp;
  logic                           delay_clamp;
  logic [LANES-1:0][2:0]          lane_offset;
  logic [LANES-1:0][9:0]          lane_mu;
  logic [LANES-1:0][9:0]          lane_phase;
  logic [LANES-1:0][15:0]         lane_gain;

  logic [LANES-1:0]               lane_enable;
  logic [LANES-1:0]               lane_clocked;
  logic [LANES-1:0][3:0]          lane_settle;
  logic [LANES-1:0]               lane_clk;
  logic [LANES-1:0]               lane_valid;
  logic [LANES-1:0][1:0]          lane_element;
  logic [LANES-1:0][11:0]         lane_i;
  logic [LANES-1:0][11:0]         lane_q;
  logic [LANES-1:0]               lane_taken;

  logic                           merged_valid;
  logic [1:0]                     merged_element;
  logic [11:0]                    merged_i;
  logic [11:0]                    merged_q;

  logic                           unused_inputs;

  // Register the inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid_q <= 1'b0;
      win_scatterer_q <= 1'b0;
      win_slot_q <= 2'd0;
      win_base_q <= 11'd0;
      scn_update_q <= 1'b0;
      scn_valid_q <= 1'b0;
      scn_index_q <= 3'd0;
      scn_restart_q <= 1'b0;
      cfg_sel_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
      win_scatterer_q <= win_scatterer;
      win_slot_q <= win_slot;
      win_base_q <= win_base;
      scn_update_q <= scn_update;
      scn_valid_q <= scn_valid;
      scn_index_q <= scn_index;
      scn_restart_q <= scn_restart;
      cfg_sel_q <= cfg_sel;
      cfg_valid_q <= cfg_valid;
      cfg_write_q <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    win_data_q <= win_data;
    scn_data_q <= scn_data[25:0];
    cfg_addr_q <= cfg_addr[7:2];
    cfg_wdata_q <= cfg_wdata;
  end

  // Registers
  rte_tile_regs #(
    .ELEMENTS (ELEMENTS)
  ) u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .request           (cfg_valid_q && cfg_sel_q),
    .write             (cfg_write_q),
    .address           (cfg_addr_q),
    .write_data        (cfg_wdata_q),
    .ready             (cfg_ready),
    .read_data         (cfg_rdata),
    .step_start        (step_start),
    .tap_clamp         (tap_clamp),
    .delay_clamp       (delay_clamp),
    .element_position  (element_position),
    .transmit_position (transmit_position),
    .delay_scale       (delay_scale),
    .phase_scale       (phase_scale),
    .delay_offset      (delay_offset)
  );

  // Paths and interpolation
  rte_path_unit #(
    .ELEMENTS (ELEMENTS)
  ) u_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .scn_update        (scn_update_q),
    .scn_valid         (scn_valid_q),
    .scn_index         (scn_index_q),
    .scn_data          (scn_data_q),
    .scn_restart       (scn_restart_q),
    .step_start        (step_start),
    .element_position  (element_position),
    .transmit_position (transmit_position),
    .delay_scale       (delay_scale),
    .phase_scale       (phase_scale),
    .delay_offset      (delay_offset),
    .win_valid         (win_valid_q),
    .win_scatterer     (win_scatterer_q),
    .win_slot          (win_slot_q),
    .win_base          (win_base_q),
    .lane_offset       (lane_offset),
    .lane_mu           (lane_mu),
    .lane_phase        (lane_phase),
    .lane_gain         (lane_gain),
    .ref_valid         (ref_valid),
    .ref_base0         (ref_base0),
    .ref_base1         (ref_base1),
    .tap_clamp         (tap_clamp),
    .delay_clamp       (delay_clamp)
  );

  // Lanes, each on its own gated clock
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int FIRST = 2 * l;
    localparam int LAST = 2 * l + 1 < ELEMENTS ? 2 * l + 1 : 2 * l;

    // Stop the lane clock while all its elements are muted
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_enable[l] <= 1'b1;
        lane_clocked[l] <= 1'b1;
        lane_settle[l] <= 4'd0;
      end else begin
        lane_enable[l] <= !(&elem_mute[LAST:FIRST]);
        lane_clocked[l] <= lane_enable[l];
        if (!lane_clocked[l]) begin
          lane_settle[l] <= LANE_SETTLE;
        end else if (lane_settle[l] != 4'd0) begin
          lane_settle[l] <= lane_settle[l] - 4'd1;
        end
      end
    end

    rte_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (lane_enable[l]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    rte_lane #(
      .LANE     (l),
      .ELEMENTS (ELEMENTS)
    ) u_lane (
      .clk         (lane_clk[l]),
      .rst_n       (rst_n),
      .in_valid    (win_valid_q),
      .in_slot     (win_slot_q),
      .in_data     (win_data_q),
      .in_offset   (lane_offset[l]),
      .in_mu       (lane_mu[l]),
      .in_phase    (lane_phase[l]),
      .in_gain     (lane_gain[l]),
      .out_valid   (lane_valid[l]),
      .out_element (lane_element[l]),
      .out_i       (lane_i[l]),
      .out_q       (lane_q[l])
    );

    // Take an output only from an edge the lane saw
    assign lane_taken[l] = lane_valid[l] && lane_clocked[l] && lane_settle[l] == 4'd0;
  end

  // Merge the lanes, the second one a clock late
  if (LANES == 1) begin : g_merge_one
    assign merged_valid = lane_taken[0];
    assign merged_element = lane_element[0];
    assign merged_i = lane_i[0];
    assign merged_q = lane_q[0];
  end else begin : g_merge_two
    logic        held_valid;
    logic [1:0]  held_element;
    logic [11:0] held_i;
    logic [11:0] held_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= lane_taken[1];
      end
    end

    always_ff @(posedge clk) begin
      held_element <= lane_element[1];
      held_i <= lane_i[1];
      held_q <= lane_q[1];
    end

    assign merged_valid = lane_taken[0] || held_valid;
    assign merged_element = lane_taken[0] ? lane_element[0] : held_element;
    assign merged_i = lane_taken[0] ? lane_i[0] : held_i;
    assign merged_q = lane_taken[0] ? lane_q[0] : held_q;

    // Check that the lanes never finish in the same clock
    assert property (@(posedge clk) !(lane_taken[0] && held_valid));
  end

  // Register the element output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_element <= 2'd0;
      out_i <= 12'd0;
      out_q <= 12'd0;
    end else begin
      out_valid <= merged_valid;
      out_element <= merged_element;
      out_i <= merged_i;
      out_q <= merged_q;
    end
  end

  // Tie the scan outputs
  // The chains are stitched in the layout, which drives scan_out and reads scan_in and scan_mode.
  assign scan_out = 2'b00;

  // Leave the byte lane bits, the upper scenario bits and the scan inputs unread
  assign unused_inputs = ^{scan_mode, scan_in, cfg_addr[1:0], scn_data[31:26]};

endmodule
