// Reset copy register
module rte_reset_sample (
  input  logic clk,
  input  logic copy_n,
  output logic sampled_n
);

  // Take the copy once, so that every reader sees its assertion in the same edge
  // The copy asserts out of step with clk only when its reset asserts, and the register has most of a cycle to settle.
  // It needs no reset, since it follows its input from the first edge.
  always_ff @(posedge clk) begin
    sampled_n <= copy_n;
  end

endmodule
