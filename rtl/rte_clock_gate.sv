// Clock gate
module rte_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic resetting;

  // Hold the gate open during reset
  // A gated register with an asynchronous reset would otherwise miss the reset in a simulator that starts
  // rst_n low, since it then sees neither a falling reset edge nor a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  // Use the kit latch-based gate
  sg13g2_slgcp_1 u_cell (
    .GATE(enable || resetting),
    .SCE (test_enable),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
