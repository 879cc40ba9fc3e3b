// Tile registers

module rte_tile_regs #(
  parameter int ELEMENTS = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           request,
  input  logic                           write,
  input  logic [7:2]                     address,
  input  logic [31:0]                    write_data,
  output logic                           ready,
  output logic [31:0]                    read_data,

  input  logic                           step_start,
  input  logic                           tap_clamp,
  input  logic                           delay_clamp,

  output logic [ELEMENTS-1:0][2:0][25:0] element_position,
  output logic [2:0][25:0]               transmit_position,
  output logic [23:0]                    delay_scale,
  output logic [31:0]                    phase_scale,
  output logic [21:0]                    delay_offset
);

  // Register words, byte address bits 7:2
  localparam logic [5:0] STATUS_WORD = 6'h20;
  localparam logic [5:0] TX_X_WORD = 6'h30;
  localparam logic [5:0] DELAY_SCALE_WORD = 6'h33;
  localparam logic [5:0] PHASE_SCALE_WORD = 6'h34;
  localparam logic [5:0] DELAY_OFFSET_WORD = 6'h35;
  localparam logic [5:0] COMMIT_WORD = 6'h3F;

  logic                           write_access;
  logic                           commit_pending;
  logic [ELEMENTS-1:0][2:0][25:0] element_shadow;
  logic [2:0][25:0]               transmit_shadow;
  logic [23:0]                    delay_scale_shadow;
  logic [31:0]                    phase_scale_shadow;
  logic [21:0]                    delay_offset_shadow;
  logic                           tap_clamp_flag;
  logic                           delay_clamp_flag;
  logic [31:0]                    read_value;
  logic                           shadow_enable;
  logic                           active_enable;
  logic                           shadow_clk;
  logic                           active_clk;

  assign write_access = request && write;

  // Gate the shadow and active sets
  assign shadow_enable = write_access;
  assign active_enable = (step_start && commit_pending);

  rte_clock_gate u_shadow_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  rte_clock_gate u_active_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // Write the shadow registers
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_shadow <= '0;
      transmit_shadow <= '0;
      delay_scale_shadow <= 24'd0;
      phase_scale_shadow <= 32'd0;
      delay_offset_shadow <= 22'd0;
    end else if (write_access) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        for (int c = 0; c < 3; c++) begin
          if (address == 6'(4 * e + c)) begin
            element_shadow[e][c] <= write_data[25:0];
          end
        end
      end
      for (int c = 0; c < 3; c++) begin
        if (address == TX_X_WORD + 6'(c)) begin
          transmit_shadow[c] <= write_data[25:0];
        end
      end
      if (address == DELAY_SCALE_WORD) begin
        delay_scale_shadow <= write_data[23:0];
      end
      if (address == PHASE_SCALE_WORD) begin
        phase_scale_shadow <= write_data;
      end
      if (address == DELAY_OFFSET_WORD) begin
        delay_offset_shadow <= write_data[21:0];
      end
    end
  end

  // Mark the shadow set for the next step
  // A commit written in the clock of word 7 waits for the step after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (write_access && address == COMMIT_WORD && write_data[0]) begin
      commit_pending <= 1'b1;
    end else if (step_start) begin
      commit_pending <= 1'b0;
    end
  end

  // Copy the marked shadow into the active set when the step arrives
  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      element_position <= '0;
      transmit_position <= '0;
      delay_scale <= 24'd0;
      phase_scale <= 32'd0;
      delay_offset <= 22'd0;
    end else if (step_start && commit_pending) begin
      element_position <= element_shadow;
      transmit_position <= transmit_shadow;
      delay_scale <= delay_scale_shadow;
      phase_scale <= phase_scale_shadow;
      delay_offset <= delay_offset_shadow;
    end
  end

  // Check that a closed gate holds its set
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !shadow_enable
    |=> $stable({element_shadow, transmit_shadow, delay_scale_shadow, phase_scale_shadow, delay_offset_shadow}));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !active_enable
    |=> $stable({element_position, transmit_position, delay_scale, phase_scale, delay_offset}));

  // Set and clear the status flags
  // A flag raised in the clock of a clearing write stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_clamp_flag <= 1'b0;
      delay_clamp_flag <= 1'b0;
    end else begin
      if (tap_clamp) begin
        tap_clamp_flag <= 1'b1;
      end else if (write_access && address == STATUS_WORD && write_data[0]) begin
        tap_clamp_flag <= 1'b0;
      end
      if (delay_clamp) begin
        delay_clamp_flag <= 1'b1;
      end else if (write_access && address == STATUS_WORD && write_data[1]) begin
        delay_clamp_flag <= 1'b0;
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    for (int e = 0; e < ELEMENTS; e++) begin
      for (int c = 0; c < 3; c++) begin
        if (address == 6'(4 * e + c)) begin
          read_value = {{6{element_shadow[e][c][25]}}, element_shadow[e][c]};
        end
      end
    end
    for (int c = 0; c < 3; c++) begin
      if (address == TX_X_WORD + 6'(c)) begin
        read_value = {{6{transmit_shadow[c][25]}}, transmit_shadow[c]};
      end
    end
    if (address == STATUS_WORD) begin
      read_value = {30'd0, delay_clamp_flag, tap_clamp_flag};
    end
    if (address == DELAY_SCALE_WORD) begin
      read_value = {8'd0, delay_scale_shadow};
    end
    if (address == PHASE_SCALE_WORD) begin
      read_value = phase_scale_shadow;
    end
    if (address == DELAY_OFFSET_WORD) begin
      read_value = {10'd0, delay_offset_shadow};
    end
  end

  // Answer in the clock after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      read_data <= 32'd0;
    end else begin
      ready <= request;
      read_data <= request && !write ? read_value : 32'd0;
    end
  end

endmodule
