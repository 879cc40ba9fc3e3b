// Register file without requests to the memory test registers
module rte_regs_no_test_access (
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

  logic        test_address;
  logic [13:0] address;

  // Take a request to MBIST_CTRL, MBIST_STATUS or a result word as one to an unused address
  assign test_address = (request_address == 14'h0080) || (request_address == 14'h0081)
    || ((request_address[13:6] == 8'h03) && (request_address[5:2] <= 4'd10) && (request_address[1:0] != 2'd3));
  assign address = test_address ? 14'h3fff : request_address;

  rte_regs u_regs (
    .*,
    .request_address(address)
  );

endmodule
