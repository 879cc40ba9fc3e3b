// Window rotation and broadcast
module rte_window (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  accept,
  input  logic                  boundary_next,
  output logic [10:0]           base0_next,
  output logic [10:0]           base1_next,
  input  logic                  strip_valid,
  input  logic [1:0]            strip_slot,
  input  logic [2:0]            strip_low,
  input  logic [7:0]            strip_mask,
  input  logic [10:0]           strip_base,
  input  logic                  strip_update,
  input  logic [7:0][23:0]      strip_data,
  input  logic                  step_valid,
  input  logic [2:0]            step_index,
  input  logic [31:0]           step_data,
  input  logic                  step_restart,
  input  logic [3:0]            ref_valid,
  input  logic [3:0][10:0]      ref_base0,
  input  logic [3:0][10:0]      ref_base1,
  output logic [1:0]            pair_win_valid,
  output logic [1:0]            pair_win_scatterer,
  output logic [1:0][1:0]       pair_win_slot,
  output logic [1:0][10:0]      pair_win_base,
  output logic [1:0][191:0]     pair_win_data,
  output logic [1:0]            pair_scn_update,
  output logic [1:0]            pair_scn_valid,
  output logic [1:0][2:0]       pair_scn_index,
  output logic [1:0][31:0]      pair_scn_data,
  output logic [1:0]            pair_scn_restart
);

  logic             rotate_valid;
  logic [1:0]       rotate_slot;
  logic [10:0]      rotate_base;
  logic             rotate_update;
  logic [191:0]     rotate_data;
  logic [191:0]     rotated;
  logic             centre_valid;
  logic [1:0]       centre_slot;
  logic [10:0]      centre_base;
  logic             centre_update;
  logic [191:0]     centre_data;
  logic             centre_scn_valid;
  logic [2:0]       centre_scn_index;
  logic [31:0]      centre_scn_data;
  logic             centre_scn_restart;
  logic [3:0]       report_valid;
  logic [3:0][10:0] report_base0;
  logic [3:0][10:0] report_base1;
  logic [1:0]       pair_seen;
  logic [1:0][10:0] pair_min0;
  logic [1:0][10:0] pair_min1;
  logic             report_any;
  logic [10:0]      report_min0;
  logic [10:0]      report_min1;
  logic             collect_seen;
  logic [10:0]      collect_min0;
  logic [10:0]      collect_min1;
  logic             merge_seen;
  logic [10:0]      merge_min0;
  logic [10:0]      merge_min1;
  logic [10:0]      base0_current;
  logic [10:0]      base1_current;
  logic             boundary;

  // Rotate the bank words into sample order and zero masked samples
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (strip_mask[k]) begin
        rotated[24*k +: 24] = strip_data[strip_low - 3'(k)];
      end else begin
        rotated[24*k +: 24] = 24'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
      rotate_slot <= 2'd0;
      rotate_base <= 11'd0;
      rotate_update <= 1'b0;
      rotate_data <= 192'd0;
    end else begin
      rotate_valid <= strip_valid;
      rotate_slot <= strip_slot;
      rotate_base <= strip_base;
      rotate_update <= strip_update;
      rotate_data <= rotated;
    end
  end

  // Broadcast from the centre
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
      centre_slot <= 2'd0;
      centre_base <= 11'd0;
      centre_update <= 1'b0;
      centre_data <= 192'd0;
      centre_scn_valid <= 1'b0;
      centre_scn_index <= 3'd0;
      centre_scn_data <= 32'd0;
      centre_scn_restart <= 1'b0;
    end else begin
      centre_valid <= rotate_valid;
      centre_slot <= rotate_slot;
      centre_base <= rotate_base;
      centre_update <= rotate_update;
      centre_data <= rotate_data;
      centre_scn_valid <= step_valid;
      centre_scn_index <= step_index;
      centre_scn_data <= step_data;
      centre_scn_restart <= step_restart;
    end
  end

  // Drive each pair of tiles from its own register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_win_valid <= 2'd0;
      pair_win_slot <= '0;
      pair_win_base <= '0;
      pair_win_data <= '0;
      pair_scn_update <= 2'd0;
      pair_scn_valid <= 2'd0;
      pair_scn_index <= '0;
      pair_scn_data <= '0;
      pair_scn_restart <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_win_valid[p] <= centre_valid;
        pair_win_slot[p] <= centre_slot;
        pair_win_base[p] <= centre_base;
        pair_win_data[p] <= centre_data;
        pair_scn_update[p] <= centre_update;
        pair_scn_valid[p] <= centre_scn_valid;
        pair_scn_index[p] <= centre_scn_index;
        pair_scn_data[p] <= centre_scn_data;
        pair_scn_restart[p] <= centre_scn_restart;
      end
    end
  end

  // Take the scatterer from the slot
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_win_scatterer[p] = pair_win_slot[p][0];
    end
  end

  // Register the tiles' minimum delays
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid <= 4'd0;
      report_base0 <= '0;
      report_base1 <= '0;
    end else begin
      report_valid <= ref_valid;
      report_base0 <= ref_base0;
      report_base1 <= ref_base1;
    end
  end

  // Take the smallest base of each pair of tiles
  // The minimum of four is split over two clocks, because the reports come from tiles up to 2.8 mm apart and one
  // chain of four compares missed the period. The reports arrive at least 16 clocks before the boundary.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_seen <= 2'd0;
      pair_min0 <= {2{11'h7ff}};
      pair_min1 <= {2{11'h7ff}};
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_seen[p] <= report_valid[2*p] || report_valid[2*p+1];
        pair_min0[p] <= smaller(report_valid[2*p], report_base0[2*p], report_valid[2*p+1], report_base0[2*p+1]);
        pair_min1[p] <= smaller(report_valid[2*p], report_base1[2*p], report_valid[2*p+1], report_base1[2*p+1]);
      end
    end
  end

  // Take the smaller of the pairs
  always_comb begin
    report_any = pair_seen[0] || pair_seen[1];
    report_min0 = smaller(pair_seen[0], pair_min0[0], pair_seen[1], pair_min0[1]);
    report_min1 = smaller(pair_seen[0], pair_min1[0], pair_seen[1], pair_min1[1]);
  end

  // Switch the base at the update boundary
  assign boundary = accept && boundary_next;
  assign base0_next = (boundary_next && collect_seen) ? collect_min0 : base0_current;
  assign base1_next = (boundary_next && collect_seen) ? collect_min1 : base1_current;

  // Restart the collection at each boundary
  always_comb begin
    merge_seen = boundary ? 1'b0 : collect_seen;
    merge_min0 = boundary ? 11'h7ff : collect_min0;
    merge_min1 = boundary ? 11'h7ff : collect_min1;
    if (report_any) begin
      merge_seen = 1'b1;
      if (report_min0 < merge_min0) begin
        merge_min0 = report_min0;
      end
      if (report_min1 < merge_min1) begin
        merge_min1 = report_min1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_seen <= 1'b0;
      collect_min0 <= 11'h7ff;
      collect_min1 <= 11'h7ff;
      base0_current <= 11'd0;
      base1_current <= 11'd0;
    end else begin
      collect_seen <= merge_seen;
      collect_min0 <= merge_min0;
      collect_min1 <= merge_min1;
      if (boundary) begin
        base0_current <= base0_next;
        base1_current <= base1_next;
      end
    end
  end

  // Smaller of two reports, all ones when neither is valid
  function automatic logic [10:0] smaller(input logic valid_a, input logic [10:0] base_a,
                                          input logic valid_b, input logic [10:0] base_b);
    logic [10:0] a;
    logic [10:0] b;
    a = valid_a ? base_a : 11'h7ff;
    b = valid_b ? base_b : 11'h7ff;
    return (a < b) ? a : b;
  endfunction

endmodule
