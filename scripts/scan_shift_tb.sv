// Scan shift testbench
`timescale 1ns / 1ps
module scan_shift_tb;
  import scan_shift_chains::*;

  localparam real PERIOD = 40.0;

  logic              clk = 1'b0;
  logic [10:0]       scan_in = '0;
  logic [10:0]       scan_out;
  int                edges;
  int                first_known [CHAINS];
  int                compared [CHAINS];
  int                wrong [CHAINS];
  int                failed;
  bit                pattern [CHAINS][];

  scan_shift_dut dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  initial begin
    // Draw one pattern a chain
    edges = LONGEST + TAIL;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[edges + 1];
      for (int edge_count = 0; edge_count <= edges; edge_count++) pattern[chain][edge_count] = 1'($urandom);
      first_known[chain] = -1;
    end
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][1];
    $display("scan_shift: %0d chains, shifting %0d bits at %0.0f ns", CHAINS, edges, PERIOD);

    // Shift, and compare each output with the bit that went in a chain length earlier
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edge_count;
        if (edge_count >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][edge_count - LENGTH[chain] + 1]) wrong[chain]++;
        end
        if (edge_count < edges) scan_in[chain] = pattern[chain][edge_count + 1];
      end
      if (edge_count % 500 == 0) $display("scan_shift: %0d of %0d bits shifted", edge_count, edges);
    end

    // Report each chain
    // Every flop starts unknown, so the first known bit at the output gives the chain's length.
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_known[chain] == LENGTH[chain] && wrong[chain] == 0) begin
        $display("PASS  chain %0d: %0d flops, %0d bits out as shifted in", chain, LENGTH[chain], compared[chain]);
      end else begin
        failed++;
        $display("FAIL  chain %0d: expected %0d flops, first known bit after %0d edges, %0d of %0d bits wrong",
                 chain, LENGTH[chain], first_known[chain], wrong[chain], compared[chain]);
      end
    end
    if (failed) $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan_shift: all %0d chains shift", CHAINS);
    $finish;
  end

endmodule
