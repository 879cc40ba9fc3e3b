// Integer square root

module rte_isqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [53:0] radicand,
  output logic        busy,
  output logic        bit_valid,
  output logic        bit_first,
  output logic        done,
  output logic [26:0] root
);

  logic [4:0]  steps_left;
  logic [51:0] pending;
  logic [26:0] remainder;

  logic [28:0] shifted;
  logic [28:0] trial;
  logic        borrow;
  logic [1:0]  unused_difference;
  logic [26:0] difference;
  logic        fits;
  logic        first_fits;
  logic        data_enable;
  logic        data_clk;

  // Take the first step straight from the radicand
  // With root and remainder still zero the trial value is 1, so no subtractor is needed.
  assign first_fits = radicand[53:52] != 2'b00;

  // Subtract the trial 4r+1 from the shifted remainder
  // The remainder stays below 2r+1, so 27 bits hold it between steps and 29 bits hold the subtraction.
  assign shifted = {remainder, pending[51:50]};
  assign trial = {1'b0, root[25:0], 2'b01};
  assign {borrow, unused_difference, difference} = {1'b0, shifted} - {1'b0, trial};
  assign fits = !borrow;

  // Count the 27 steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= 5'd0;
      busy <= 1'b0;
      bit_valid <= 1'b0;
      bit_first <= 1'b0;
      done <= 1'b0;
    end else begin
      bit_valid <= start || busy;
      bit_first <= start;
      done <= busy && steps_left == 5'd1;
      if (start) begin
        steps_left <= 5'd26;
        busy <= 1'b1;
      end else if (busy) begin
        steps_left <= steps_left - 5'd1;
        busy <= steps_left != 5'd1;
      end
    end
  end

  // Clock the data only while a root is taken
  assign data_enable = start || busy;

  rte_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Shift in one root bit a step
  always_ff @(posedge data_clk) begin
    if (start) begin
      root <= {26'd0, first_fits};
      remainder <= {25'd0, radicand[53:52] - {1'b0, first_fits}};
      pending <= radicand[51:0];
    end else if (busy) begin
      root <= {root[25:0], fits};
      remainder <= fits ? difference : shifted[26:0];
      pending <= {pending[49:0], 2'b00};
    end
  end

  // Check that the closed gate holds the data
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !data_enable |=> $stable({root, remainder, pending}));

endmodule
