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
  bit          first_edge = 1'b0;
  int          released = 0;
  int          hold_index [2] = '{-1, -1};
  longint      hold_until [2] = '{0, 0};

  initial begin
    stream_valid = 1'b0;
    stream_i = '0;
    stream_q = '0;
    stream_accept = 1'b0;
  end

  // Take the samples of a test
  task automatic load(input string test_name);
    for (int k = 0; k < SAMPLES; k++) begin
      samples[k] = '0;
    end
    $readmemh({"tests/cases/", test_name, "/samples.hex"}, samples);
  endtask

  // Start a new segment of samples after a reset
  task automatic segment(input int sample_base);
    base = sample_base;
    accepted = 0;
    remaining = 0;
    started = 1'b0;
    gap = 0;
    early_count = 0;
    hold_index = '{-1, -1};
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

  // Send a valid on every edge until the next rst_n has been released, and the first sample of the segment on the
  // third edge after the release, the first that the design may accept
  task automatic release_edge();
    first_edge = 1'b1;
  endtask

  // Keep a sample of the segment back from every edge up to a given one, for two samples at most
  task automatic hold(input int index, input longint last_edge);
    hold_index[1] = hold_index[0];
    hold_until[1] = hold_until[0];
    hold_index[0] = index;
    hold_until[0] = last_edge;
  endtask

  function automatic bit held(input longint next_edge);
    for (int k = 0; k < 2; k++) begin
      if (accepted == hold_index[k] && next_edge + 1 <= hold_until[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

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

    // Count the edges since rst_n rose
    if (!rst_n) begin
      released = 0;
    end else if (released < 3) begin
      released = released + 1;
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
      if (first_edge || (remaining > 0 && next_edge % 4 == 0)) begin
        stream_valid <= 1'b1;
        stream_i <= 12'h555;
        stream_q <= 12'haaa;
        remaining = remaining - (first_edge ? 0 : 1);
      end
    end else if (first_edge && released < 2) begin
      stream_valid <= 1'b1;
      stream_i <= 12'h555;
      stream_q <= 12'haaa;
    end else if (remaining > 0 && !held(next_edge)
                 && (started ? next_edge - last_accept >= spacing + gap
                             : first_edge || align < 0 || next_edge % 4 == align)) begin
      stream_valid <= 1'b1;
      stream_accept <= 1'b1;
      stream_i <= samples[base + accepted][11:0];
      stream_q <= samples[base + accepted][23:12];
      remaining = remaining - 1;
      gap = 0;
      first_edge = 1'b0;
    end else if (early_count > 0 && started && next_edge - last_accept == early_offset) begin
      stream_valid <= 1'b1;
      stream_i <= 12'h7ff;
      stream_q <= 12'h800;
      early_count = early_count - 1;
    end
  end

endmodule
