// Macro under scan shift
// Drive pclk from clk. Every chain stays in one clock domain, so the phase between them does not matter.
module scan_shift_dut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  wrangel_rte u_macro (
    .clk          (clk),
    .pclk         (clk),
    .rst_n        (rst_n),
    .presetn      (rst_n),
    .stream_valid (1'b0),
    .stream_i     (12'd0),
    .stream_q     (12'd0),
    .sweep_trigger(1'b0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (16'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .dac_frame    (1'b0),
    .dac_mute     (8'd0),
    .dac_data     (),
    .dac_strobe   (),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
