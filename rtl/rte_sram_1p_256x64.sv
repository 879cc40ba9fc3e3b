// Waypoint memory wrapper
module rte_sram_1p_256x64 (
  input  logic        clk,
  input  logic        test_clk,
  input  logic        test_clock_enable,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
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

  logic [63:0] macro_read_data;
  logic        block;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write_enable;
  logic        bist_read_enable;
  logic        unused_port_b_enable;
  logic        unused_port_b_read;
  logic        unused_operation_clk;
  logic [7:0]  bist_address;
  logic [63:0] bist_data;
  logic        memory_enable;

  // Test the memory through its BIST inputs
  rte_mbist_compare #(.WIDTH(64), .PORTS(1)) u_test (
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
    .port_a_enable   (bist_memory_enable),
    .port_a_write    (bist_write_enable),
    .port_a_read     (bist_read_enable),
    .port_b_enable   (unused_port_b_enable),
    .port_b_read     (unused_port_b_read),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .fail            (test_fail),
    .result_load     (result_load),
    .result_select   (result_select),
    .result_high     (result_high),
    .result_in       (result_in),
    .result_out      (result_out),
    .operation_clk   (unused_operation_clk)
  );

  // Hold the function off around and during a test
  assign memory_enable = enable && !block;

  // Read or write one word
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (enable & write),
    .A_REN      (enable & ~write),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_read_data),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_memory_enable),
    .A_BIST_WEN (bist_write_enable),
    .A_BIST_REN (bist_read_enable),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_data),
    .A_BIST_BM  ({64{1'b1}})
  );

  // Register the read data at the macro pins
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // Check that the memory makes no access in the clock before or after a BIST_EN change, nor in the function while
  // it is high, because the datasheet leaves those accesses undefined.
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode) bist_enable |-> !memory_enable);
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode) $changed(bist_enable)
    |-> !memory_enable && !$past(memory_enable) && !bist_memory_enable && !$past(bist_memory_enable));

endmodule
