// Memory test controller
module rte_mbist #(
  parameter int MEMORIES = 11
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic [MEMORIES-1:0]      select,
  input  logic [MEMORIES-1:0]      stage_fail,
  output logic                     busy,
  output logic                     done,
  output logic [MEMORIES-1:0]      fail,
  output logic [MEMORIES-1:0][7:0] fail_address,
  output logic [MEMORIES-1:0][2:0] fail_element,
  output logic [MEMORIES-1:0][2:0] fail_background,
  output logic                     test_mute,
  output logic                     test_clear,
  output logic                     test_block,
  output logic                     test_bist_enable,
  output logic                     test_valid,
  output logic                     test_write,
  output logic [7:0]               test_address,
  output logic                     test_polarity,
  output logic [2:0]               test_background,
  output logic [MEMORIES-1:0]      test_select
);

  typedef enum logic [2:0] {
    Idle,
    Block,
    Run,
    Drain,
    Disable,
    Unblock,
    Settle,
    Finish
  } test_state_t;

  test_state_t                    state;
  logic [2:0]                     background;
  logic [2:0]                     element;
  logic [7:0]                     count;
  logic                           second;
  logic [1:0]                     pause;
  logic                           stepping;
  logic                           two_operations;
  logic                           last_address;
  logic                           last_operation;
  logic                           operation_write;
  logic                           test_gate_enable;
  logic                           test_clk;
  logic [2:0]                     test_element;
  logic [3:0][7:0]                issued_address;
  logic [3:0][2:0]                issued_element;
  logic [3:0][2:0]                issued_background;
  logic [MEMORIES-1:0]            new_fail;
  logic [MEMORIES-1:0][7:0]       address_kept;
  logic [MEMORIES-1:0][2:0]       element_kept;
  logic [MEMORIES-1:0][2:0]       background_kept;
  logic                           result_enable;
  logic                           result_clk;

  // Clock the controller only from a start to the end of its test
  assign test_gate_enable = start || busy;

  rte_clock_gate u_test_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (test_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // Step through backgrounds, March C- elements and addresses
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign last_address = (count == 8'd255);
  assign last_operation = (background == 3'd6) && (element == 3'd5) && last_address;
  assign operation_write = (element == 3'd0) || (two_operations && second);
  assign stepping = (state == Run) && (pause == 2'd0);

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= 3'd0;
      element <= 3'd0;
      count <= 8'd0;
      second <= 1'b0;
    end else if (state != Run) begin
      background <= 3'd0;
      element <= 3'd0;
      count <= 8'd0;
      second <= 1'b0;
    end else if (!stepping) begin
      second <= second;
    end else if (two_operations && !second) begin
      second <= 1'b1;
    end else begin
      second <= 1'b0;
      count <= count + 8'd1;
      if (last_address) begin
        if (element == 3'd5) begin
          element <= 3'd0;
          background <= background + 3'd1;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // Hold the functional side off one clock before BIST_EN rises and one after it falls
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      busy <= 1'b0;
      done <= 1'b0;
      test_clear <= 1'b0;
      test_block <= 1'b0;
      test_bist_enable <= 1'b0;
    end else begin
      test_clear <= 1'b0;
      case (state)
        Idle: begin
          if (start) begin
            state <= Block;
            busy <= 1'b1;
            done <= 1'b0;
            test_clear <= 1'b1;
            test_block <= 1'b1;
          end
        end
        Block: begin
          state <= Run;
          test_bist_enable <= 1'b1;
        end
        Run: begin
          if (stepping && last_operation) begin
            state <= Drain;
          end
        end
        Drain: begin
          state <= Disable;
        end
        Disable: begin
          state <= Unblock;
          test_bist_enable <= 1'b0;
        end
        Unblock: begin
          state <= Settle;
          test_block <= 1'b0;
        end
        Settle: begin
          state <= Finish;
        end
        default: begin
          state <= Idle;
          busy <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  // Leave two clocks between backgrounds
  // The stages form one word for writes and compares, and the last two reads of a background are compared in the
  // two clocks after it, where the next background's first writes would otherwise fall.
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      pause <= 2'd0;
    end else if (pause != 2'd0) begin
      pause <= pause - 2'd1;
    end else if (stepping && (element == 3'd5) && last_address && (background != 3'd6)) begin
      pause <= 2'd2;
    end
  end

  // Register the operation for the broadcast
  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= stepping;
    end
  end

  always_ff @(posedge test_clk) begin
    test_write <= operation_write;
    test_address <= ((element == 3'd3) || (element == 3'd4)) ? ~count : count;
    test_polarity <= element[0] ^ !operation_write;
    test_background <= background;
    test_element <= element;
  end

  // Line the issued operation up with the stages' fail flags
  // A read broadcast at edge k is registered by the stage at k+1, reaches the memory at k+2, the wrapper's read
  // register at k+3 and the stage's fail flag at k+4, so the fourth stage here holds the read of a flag that rises.
  always_ff @(posedge test_clk) begin
    issued_address <= {issued_address[2:0], test_address};
    issued_element <= {issued_element[2:0], test_element};
    issued_background <= {issued_background[2:0], test_background};
  end

  // Take the selection at the start and each stage's first failure after the stages have cleared
  assign new_fail = ((state != Idle) && (state != Block)) ? (stage_fail & ~fail) : '0;

  always_ff @(posedge test_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_select <= '0;
      fail <= '0;
    end else if ((state == Idle) && start) begin
      test_select <= select;
      fail <= '0;
    end else begin
      fail <= fail | new_fail;
    end
  end

  // Keep where each memory first failed
  assign result_enable = new_fail != '0;

  rte_clock_gate u_result_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int m = 0; m < MEMORIES; m++) begin
      if (new_fail[m]) begin
        address_kept[m] <= issued_address[3];
        element_kept[m] <= issued_element[3];
        background_kept[m] <= issued_background[3];
      end
    end
  end

  // Read zero where nothing failed
  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      fail_address[m] = fail[m] ? address_kept[m] : 8'd0;
      fail_element[m] = fail[m] ? element_kept[m] : 3'd0;
      fail_background[m] = fail[m] ? background_kept[m] : 3'd0;
    end
  end

  assign test_mute = busy;

  // Check that the closed gate holds the controller
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !test_gate_enable
    |=> $stable({state, busy, done, fail, background, element, count, second, test_clear, test_block,
                 test_bist_enable, test_valid, test_write, test_address, test_polarity, test_background,
                 test_element, test_select, issued_address, issued_element, issued_background, pause}));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !result_enable
    |=> $stable({address_kept, element_kept, background_kept}));

endmodule
