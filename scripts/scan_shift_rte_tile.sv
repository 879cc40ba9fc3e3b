// Tile under scan shift
module scan_shift_dut (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  logic [1:0] tile_scan_out;

  rte_tile u_tile (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (tile_scan_out),
    .cfg_sel      (1'b0),
    .cfg_valid    (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (32'd0),
    .cfg_rdata    (),
    .cfg_ready    (),
    .elem_mute    (2'd0),
    .out_valid    (),
    .out_element  (),
    .out_i        (),
    .out_q        (),
    .ref_valid    (),
    .ref_base0    (),
    .ref_base1    (),
    .scn_valid    (1'b0),
    .scn_update   (1'b0),
    .scn_restart  (1'b0),
    .scn_index    (3'd0),
    .scn_data     (32'd0),
    .win_valid    (1'b0),
    .win_scatterer(1'b0),
    .win_slot     (2'd0),
    .win_base     (11'd0),
    .win_data     (192'd0)
  );

  assign scan_out = {9'd0, tile_scan_out};

endmodule
