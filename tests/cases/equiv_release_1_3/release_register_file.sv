// Register file of release 1.3 behind the present ports
module rte_regs #(
  parameter int ELEMENTS = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              apb_reset_n,
  input  logic              request,
  input  logic [13:0]       request_address,
  input  logic              request_write,
  input  logic [31:0]       request_wdata,
  output logic              acknowledge,
  output logic [31:0]       response_rdata,
  output logic              response_error,
  input  logic              stream_early,
  input  logic              stream_late,
  input  logic              frame_miss,
  input  logic              frame_early,
  input  logic [1:0]        frame_wait,
  input  logic [11:0]       sample_count,
  output logic              run,
  output logic [3:0]        cfg_sel,
  output logic              cfg_valid,
  output logic              cfg_write,
  output logic [7:0]        cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0]        cfg_ready,
  input  logic [3:0][31:0]  cfg_rdata,
  output logic              commit_request,
  output logic [7:0]        commit_address,
  output logic [191:0]      commit_data,
  input  logic              commit_done,
  output logic              mbist_start,
  output logic [10:0]       mbist_select,
  input  logic              mbist_busy,
  input  logic              mbist_done,
  input  logic [10:0]       mbist_fail,
  input  logic [10:0][7:0]  mbist_fail_address,
  input  logic [10:0][2:0]  mbist_fail_element,
  input  logic [10:0][2:0]  mbist_fail_background,
  output logic              mbist_result_load,
  output logic [10:0]       mbist_result_select,
  output logic              mbist_result_high,
  input  logic [31:0]       mbist_result
);

  logic [15:0] byte_address;

  rte_regs_release #(.ELEMENTS(ELEMENTS)) u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .apb_reset_n    (apb_reset_n),
    .request        (request),
    .request_address(request_address),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .stream_early   (stream_early),
    .stream_late    (stream_late),
    .frame_miss     (frame_miss),
    .frame_early    (frame_early),
    .frame_wait     (frame_wait),
    .sample_count   (sample_count),
    .run            (run),
    .cfg_sel        (cfg_sel),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ready      (cfg_ready),
    .cfg_rdata      (cfg_rdata),
    .commit_request (commit_request),
    .commit_address (commit_address),
    .commit_data    (commit_data),
    .commit_done    (commit_done)
  );

  // Give the test outputs as functions of the registers of release 1.3
  assign byte_address = {u_release.access_address, 2'b00};
  assign mbist_start = 1'b0;
  assign mbist_select = '0;
  assign mbist_result_load = (u_release.state == 3'd1);
  assign mbist_result_high = byte_address[3];
  for (genvar m = 0; m < 11; m++) begin : g_result_select
    assign mbist_result_select[m] = (byte_address[15:8] == 8'h03) && (byte_address[7:4] == 4'(m))
      && (byte_address[3:2] != 2'd0) && (byte_address[3:2] != 2'd3);
  end

endmodule
