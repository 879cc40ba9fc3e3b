// Clock gate
module rte_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Hold the gate open during reset
  // A gated register with an asynchronous reset would otherwise miss the reset in a simulator that starts rst_n low,
  // since it then sees neither a falling reset edge nor a clock edge. Outside scan_mode rst_n comes from the domain's
  // reset synchronizer, so it is released just after a clock edge, while the gate's latch is closed.
  sg13g2_slgcp_1 u_cell (
    .GATE(enable || !rst_n),
    .SCE (test_enable),
    .CLK (clk),
    .GCLK(gated_clk)
  );

endmodule
