// Transmit sample stream driver

module tb_stream_driver #(
  parameter int SAMPLES = 16384
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        stream_valid,
  output logic [11:0] stream_i,
  output logic [11:0] stream_q,
  output logic        stream_accept
);

  logic [23:0] samples [0:SAMPLES-1];
  int          base = 0;
  int          accepted = 0;
  int          remaining = 0;
  int          spacing = 4;
  int          gap = 0;
  int          early_offset = 0;
  int          early_count = 0;
  int          align = -1;
  longint      last_accept = 0;
  bit          started = 1'b0;
  string       test_name;

  initial begin
    stream_valid = 1'b0;
    stream_i = '0;
    stream_q = '0;
    stream_accept = 1'b0;
    for (int k = 0; k < SAMPLES; k++) begin
      samples[k] = '0;
    end
    if ($value$plusargs("test=%s", test_name)) begin
      $readmemh({"tests/cases/", test_name, "/samples.hex"}, samples);
    end
  end

  // Start a new segment of samples after a reset
  task automatic segment(input int sample_base);
    base = sample_base;
    accepted = 0;
    remaining = 0;
    started = 1'b0;
    gap = 0;
    early_count = 0;
  endtask

  // Send count samples; the first of a segment lands on an edge of the given phase
  task automatic run(input int count, input int clocks, input int phase);
    remaining = remaining + count;
    spacing = clocks;
    align = phase;
  endtask

  task automatic stop();
    remaining = 0;
  endtask

  // Insert one valid that the design must drop
  task automatic early(input int offset);
    early_offset = offset;
    early_count = early_count + 1;
  endtask

  // Delay the next valid by extra clocks
  task automatic late(input int clocks);
    gap = clocks;
  endtask

  function automatic bit running();
    return remaining > 0;
  endfunction

  always @(posedge clk) begin
    longint next_edge;

    // Count the valid that this edge registers
    if (stream_valid && stream_accept && rst_n) begin
      accepted = accepted + 1;
      last_accept = cycle;
      started = 1'b1;
    end

    // Plan the next edge
    next_edge = cycle + 1;
    stream_valid <= 1'b0;
    stream_accept <= 1'b0;
    stream_i <= '0;
    stream_q <= '0;
    // Keep sending while rst_n is low; the design must ignore these valids
    if (!rst_n) begin
      early_count = 0;
      if (remaining > 0 && next_edge % 4 == 0) begin
        stream_valid <= 1'b1;
        stream_i <= 12'h555;
        stream_q <= 12'haaa;
        remaining = remaining - 1;
      end
    end else if (remaining > 0 && (started ? next_edge - last_accept >= spacing + gap
                                           : align < 0 || next_edge % 4 == align)) begin
      stream_valid <= 1'b1;
      stream_accept <= 1'b1;
      stream_i <= samples[base + accepted][11:0];
      stream_q <= samples[base + accepted][23:12];
      remaining = remaining - 1;
      gap = 0;
    end else if (early_count > 0 && started && next_edge - last_accept == early_offset) begin
      stream_valid <= 1'b1;
      stream_i <= 12'h7ff;
      stream_q <= 12'h800;
      early_count = early_count - 1;
    end
  end

endmodule
