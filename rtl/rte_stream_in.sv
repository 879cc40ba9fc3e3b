// Transmit stream input
module rte_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_valid,
  input  logic [11:0] stream_i,
  input  logic [11:0] stream_q,
  output logic        accept,
  output logic [10:0] write_index,
  output logic [23:0] write_data,
  output logic        boundary_next,
  output logic        update_start,
  output logic [11:0] sample_count,
  output logic        stream_early,
  output logic        stream_late
);

  logic        stream_port_valid;
  logic [11:0] stream_port_i;
  logic [11:0] stream_port_q;
  logic        started;
  logic [2:0]  since_accept;
  logic        spacing_ok;

  // Register the stream ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_port_valid <= 1'b0;
    end else begin
      stream_port_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_port_i <= stream_i;
    stream_port_q <= stream_q;
  end

  // Check the spacing against the last accepted valid
  assign spacing_ok = !started || (since_accept >= 3'd4);
  assign accept = stream_port_valid && spacing_ok;
  assign write_data = {stream_port_q, stream_port_i};
  assign boundary_next = (write_index[5:0] == 6'd0);

  // Count clocks since the last accepted valid, saturating above four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      since_accept <= 3'd0;
    end else if (accept) begin
      started <= 1'b1;
      since_accept <= 3'd1;
    end else if (since_accept < 3'd5) begin
      since_accept <= since_accept + 3'd1;
    end
  end

  // Advance the sample index and the saturating count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 11'd0;
      sample_count <= 12'd0;
    end else if (accept) begin
      write_index <= write_index + 11'd1;
      if (!sample_count[11]) begin
        sample_count <= sample_count + 12'd1;
      end
    end
  end

  // Flag early and late valids, mark update starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_early <= 1'b0;
      stream_late <= 1'b0;
      update_start <= 1'b0;
    end else begin
      stream_early <= stream_port_valid && started && (since_accept < 3'd4);
      stream_late <= stream_port_valid && started && (since_accept > 3'd4);
      update_start <= accept && boundary_next;
    end
  end

endmodule
