// Sample bank wrapper
module rte_sram_2p_256x32 (
  input  logic        clk,
  input  logic        test_clk,
  input  logic        test_clock_enable,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        test_select,
  input  logic        test_clear,
  input  logic        test_block,
  input  logic        test_bist_enable,
  input  logic        test_valid,
  input  logic        test_write,
  input  logic [7:0]  test_address,
  input  logic        test_polarity,
  input  logic [2:0]  test_background,
  output logic        test_fail,
  input  logic        result_load,
  input  logic        result_select,
  input  logic        result_high,
  input  logic [31:0] result_in,
  output logic [31:0] result_out
);

  logic [31:0] macro_read_data;
  logic [31:0] unused_port_a_data;
  logic        block;
  logic        bist_enable;
  logic        bist_port_a_enable;
  logic        bist_write_enable;
  logic        bist_port_b_enable;
  logic        bist_read_enable;
  logic        unused_port_a_read;
  logic [7:0]  bist_address;
  logic [31:0] bist_data;
  logic        port_a_enable;
  logic        port_b_enable;
  logic        operation_clk;
  logic [23:0] sample_read_data;
  logic [7:0]  test_read_data;

  // Test the bank through its BIST inputs
  rte_mbist_compare #(.WIDTH(32), .PORTS(2)) u_test (
    .clk              (clk),
    .test_clk         (test_clk),
    .test_clock_enable(test_clock_enable),
    .rst_n            (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .test_select     (test_select),
    .test_clear      (test_clear),
    .test_block      (test_block),
    .test_bist_enable(test_bist_enable),
    .test_valid      (test_valid),
    .test_write      (test_write),
    .test_address    (test_address),
    .test_polarity   (test_polarity),
    .test_background (test_background),
    .read_data       (read_data),
    .block           (block),
    .bist_enable     (bist_enable),
    .port_a_enable   (bist_port_a_enable),
    .port_a_write    (bist_write_enable),
    .port_a_read     (unused_port_a_read),
    .port_b_enable   (bist_port_b_enable),
    .port_b_read     (bist_read_enable),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .fail            (test_fail),
    .result_load     (result_load),
    .result_select   (result_select),
    .result_high     (result_high),
    .result_in       (result_in),
    .result_out      (result_out),
    .operation_clk   (operation_clk)
  );

  // Hold both functional ports off around and during a test
  assign port_a_enable = write_enable && !block;
  assign port_b_enable = read_enable && !block;

  // Write on port A, read on port B
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (port_a_enable),
    .A_WEN      (write_enable),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (unused_port_a_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_port_a_enable),
    .A_BIST_WEN (bist_write_enable),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_data),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (port_b_enable),
    .B_WEN      (1'b0),
    .B_REN      (read_enable),
    .B_ADDR     (read_address),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_read_data),
    .B_BM       (32'd0),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bist_enable),
    .B_BIST_MEN (bist_port_b_enable),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bist_read_enable),
    .B_BIST_ADDR(bist_address),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  ({32{1'b1}})
  );

  // Register the read data at the macro pins
  // A sample is the low 24 bits of a word. The bits above it are read by the memory test alone, so they load in the
  // test stage's operation clocks, and the function does not clock them.
  always_ff @(posedge clk) begin
    sample_read_data <= macro_read_data[23:0];
  end

  always_ff @(posedge operation_clk) begin
    test_read_data <= macro_read_data[31:24];
  end

  assign read_data = {test_read_data, sample_read_data};

  // Check that port B never reads the row that port A writes
  assert property (@(posedge clk) disable iff (!rst_n) !(write_enable && read_enable && (write_address == read_address)));

  // Check that neither port operates in the clock before or after a BIST_EN change, nor in the function while it
  // is high, because the datasheet leaves those accesses undefined.
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode) bist_enable |-> !port_a_enable && !port_b_enable);
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode) $changed(bist_enable)
    |-> !port_a_enable && !port_b_enable && !$past(port_a_enable) && !$past(port_b_enable)
        && !bist_port_a_enable && !bist_port_b_enable && !$past(bist_port_a_enable) && !$past(bist_port_b_enable));

endmodule
