// Sample buffer control
module rte_sample_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              accept,
  input  logic [10:0]       write_index,
  input  logic [23:0]       write_data,
  input  logic              boundary_next,
  input  logic [11:0]       sample_count,
  input  logic [10:0]       base0_next,
  input  logic [10:0]       base1_next,
  output logic [7:0]        bank_write_enable,
  output logic [7:0]        bank_write_address,
  output logic [31:0]       bank_write_data,
  output logic              bank_read_enable,
  output logic [7:0][7:0]   bank_read_address,
  input  logic [7:0][23:0]  bank_read_data,
  output logic              strip_valid,
  output logic [1:0]        strip_slot,
  output logic [2:0]        strip_low,
  output logic [7:0]        strip_mask,
  output logic [10:0]       strip_base,
  output logic              strip_update,
  output logic [7:0][23:0]  strip_data
);

  logic [10:0]      newest0;
  logic [10:0]      newest1;
  logic             issue_active;
  logic [1:0]       issue_slot;
  logic             issue_update;
  logic [1:0][7:0]  issue_row;
  logic [1:0][7:0]  issue_row_prev;
  logic [1:0][2:0]  issue_low;
  logic [1:0][10:0] issue_base;
  logic             issue_scatterer;
  logic [12:0]      issue_limit;
  logic [7:0]       issue_mask;
  logic             address_valid;
  logic [1:0]       address_slot;
  logic [2:0]       address_low;
  logic [7:0]       address_mask;
  logic [10:0]      address_base;
  logic             address_update;
  logic             bank_valid;
  logic [1:0]       bank_slot;
  logic [2:0]       bank_low;
  logic [7:0]       bank_mask;
  logic [10:0]      bank_base;
  logic             bank_update;
  logic             issue_enable;
  logic             issue_clk;

  // Write sample n to bank n mod 8, row (n div 8) mod 256
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_write_enable[b] = accept && (write_index[2:0] == b[2:0]);
    end
  end

  assign bank_write_address = write_index[10:3];
  assign bank_write_data = {8'd0, write_data};

  // Find the newest window sample of each scatterer
  assign newest0 = write_index - base0_next;
  assign newest1 = write_index - base1_next;

  // Start four slot reads in the clock after the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_slot <= 2'd0;
      issue_update <= 1'b0;
    end else if (accept) begin
      issue_active <= 1'b1;
      issue_slot <= 2'd0;
      issue_update <= boundary_next;
    end else if (issue_active) begin
      issue_active <= (issue_slot != 2'd3);
      issue_slot <= issue_slot + 2'd1;
      issue_update <= 1'b0;
    end
  end

  // Clock the read addresses only when a sample is accepted
  assign issue_enable = accept;

  rte_clock_gate u_issue_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (issue_enable),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_row <= '0;
      issue_row_prev <= '0;
      issue_low <= '0;
      issue_base <= '0;
    end else if (accept) begin
      issue_row[0] <= newest0[10:3];
      issue_row[1] <= newest1[10:3];
      issue_row_prev[0] <= newest0[10:3] - 8'd1;
      issue_row_prev[1] <= newest1[10:3] - 8'd1;
      issue_low[0] <= newest0[2:0];
      issue_low[1] <= newest1[2:0];
      issue_base[0] <= base0_next;
      issue_base[1] <= base1_next;
    end
  end

  // Address each bank at the newest row or the one before
  assign issue_scatterer = issue_slot[0];
  assign bank_read_enable = issue_active;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (b[2:0] <= issue_low[issue_scatterer]) begin
        bank_read_address[b] = issue_row[issue_scatterer];
      end else begin
        bank_read_address[b] = issue_row_prev[issue_scatterer];
      end
    end
  end

  // Mask window samples with an index below zero
  assign issue_limit = {1'b0, sample_count} - {2'b00, issue_base[issue_scatterer]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      issue_mask[j] = issue_active && ($signed(issue_limit) > $signed(13'(j)));
    end
  end

  // Carry the window control along with the reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_mask <= 8'd0;
      address_update <= 1'b0;
      address_slot <= 2'd0;
      address_low <= 3'd0;
      address_base <= 11'd0;
      bank_valid <= 1'b0;
      bank_mask <= 8'd0;
      bank_update <= 1'b0;
      bank_slot <= 2'd0;
      bank_low <= 3'd0;
      bank_base <= 11'd0;
      strip_valid <= 1'b0;
      strip_mask <= 8'd0;
      strip_update <= 1'b0;
      strip_slot <= 2'd0;
      strip_low <= 3'd0;
      strip_base <= 11'd0;
    end else begin
      address_valid <= issue_active;
      address_mask <= issue_mask;
      address_update <= issue_active && issue_update;
      address_slot <= issue_slot;
      address_low <= issue_low[issue_scatterer];
      address_base <= issue_base[issue_scatterer];
      bank_valid <= address_valid;
      bank_mask <= address_mask;
      bank_update <= address_update;
      bank_slot <= address_slot;
      bank_low <= address_low;
      bank_base <= address_base;
      strip_valid <= bank_valid;
      strip_mask <= bank_mask;
      strip_update <= bank_update;
      strip_slot <= bank_slot;
      strip_low <= bank_low;
      strip_base <= bank_base;
    end
  end

  // Bring the bank words up from the strips
  always_ff @(posedge clk) begin
    strip_data <= bank_read_data;
  end

  // Check that the closed gate holds the read addresses
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !issue_enable
    |=> $stable({issue_row, issue_row_prev, issue_low, issue_base}));

endmodule
