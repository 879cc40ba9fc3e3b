// Register file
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

  typedef enum logic [2:0] {
    Idle,
    Decode,
    WaitTile,
    WaitCommit,
    WaitChain,
    WaitResult,
    Answer
  } access_state_t;

  typedef enum logic [2:0] {
    RouteLocal,
    RouteBroadcast,
    RouteCommit,
    RouteTile,
    RouteWaypoint,
    RouteResult
  } access_route_t;

  access_state_t  state;
  logic           request_seen;
  logic           start;
  logic [13:0]    access_address;
  logic           access_write;
  logic [31:0]    access_wdata;
  logic [15:0]    byte_address;
  logic [3:0]     status;
  logic [3:0]     status_clear;
  logic [5:0][31:0] staging;
  logic [7:0]     waypoint_address;
  logic           is_ctrl;
  logic           is_status;
  logic           is_samples;
  logic           is_commit;
  logic           is_frame_wait;
  logic           is_broadcast;
  logic           is_staging;
  logic           is_waypoint_address;
  logic           is_tile;
  logic           is_mbist_ctrl;
  logic           is_mbist_status;
  logic           is_mbist_result;
  logic [3:0]     result_memory;
  logic [1:0]     result_word;
  logic           mbist_reject;
  logic           mbist_accept;
  access_route_t  route;
  logic           tile_access;
  logic [3:0]     tile_select;
  logic [7:0]     tile_address;
  logic           tile_offset_ok;
  logic [7:0]     tile_offset;
  logic [2:0]     staging_word;
  logic           tile_ready;
  logic [31:0]    tile_rdata;
  logic [31:0]    local_rdata;
  logic [31:0]    chain_word;
  logic           access_enable;
  logic           answer_enable;
  logic           write_enable;
  logic           access_clk;
  logic           answer_clk;
  logic           write_clk;

  // See the request across the clocks
  rte_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // Start an access only while the APB side is out of reset
  assign start = (state == Idle) && request_seen && !acknowledge && apb_reset_n;

  // Gate the payload, the answers and the register writes
  assign access_enable = start;
  assign answer_enable = (state == Decode) || ((state == WaitTile) && tile_ready) || (state == WaitChain)
    || (state == WaitResult);
  assign write_enable = ((state == Decode) && access_write);

  rte_clock_gate u_access_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  rte_clock_gate u_answer_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (answer_enable),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  rte_clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Capture the held payload once the request is seen
  always_ff @(posedge access_clk) begin
    if (start) begin
      access_address <= request_address;
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  // Decode the address
  assign byte_address = {access_address, 2'b00};
  assign tile_offset = byte_address[7:0];
  assign staging_word = 3'(byte_address[4:2]);
  assign is_ctrl = (byte_address == 16'h0000);
  assign is_status = (byte_address == 16'h0004);
  assign is_samples = (byte_address == 16'h0008);
  assign is_commit = (byte_address == 16'h000c);
  assign is_frame_wait = (byte_address == 16'h0028);
  assign is_broadcast = (byte_address >= 16'h0010) && (byte_address <= 16'h0024);
  assign is_staging = (byte_address >= 16'h0100) && (byte_address <= 16'h0114);
  assign is_waypoint_address = (byte_address == 16'h0118);
  assign is_tile = (byte_address[15:10] == 6'b000100);
  assign is_mbist_ctrl = (byte_address == 16'h0200);
  assign is_mbist_status = (byte_address == 16'h0204);
  assign result_memory = byte_address[7:4];
  assign result_word = byte_address[3:2];
  assign is_mbist_result = (byte_address[15:8] == 8'h03) && (result_memory <= 4'd10) && (result_word != 2'd3);

  // Pick one memory's word of failing bits from the strips' result chains
  // The stages register the choice at the end of Decode, and the chains' word is taken a clock later into its own
  // register, so that the chains from the stages to it are one clock's path, and the answer takes it the clock after,
  // so that the answer's choice of word is not on that path.
  assign mbist_result_load = (state == Decode);
  for (genvar m = 0; m < 11; m++) begin : g_result_select
    assign mbist_result_select[m] = is_mbist_result && (result_memory == 4'(m)) && (result_word != 2'd0);
  end
  assign mbist_result_high = result_word[1];

  always_comb begin
    tile_offset_ok = 1'b0;
    if ((tile_offset < 8'(16 * ELEMENTS)) && (tile_offset[3:0] <= 4'h8)) begin
      tile_offset_ok = 1'b1;
    end
    if (tile_offset == 8'h80) begin
      tile_offset_ok = 1'b1;
    end
    if ((tile_offset >= 8'hc0) && (tile_offset <= 8'hd4)) begin
      tile_offset_ok = 1'b1;
    end
    if (tile_offset == 8'hfc) begin
      tile_offset_ok = 1'b1;
    end
  end

  // Route the access, once for the state machine and the tile bus
  always_comb begin
    route = RouteLocal;
    if (is_broadcast) begin
      route = RouteBroadcast;
    end else if (is_commit && access_write) begin
      route = RouteCommit;
    end else if (is_tile && tile_offset_ok) begin
      route = RouteTile;
    end else if (is_staging && access_write && (staging_word == 3'd5)) begin
      route = RouteWaypoint;
    end else if (is_mbist_result && (result_word != 2'd0) && !access_write) begin
      route = RouteResult;
    end
  end

  assign tile_access = (route == RouteBroadcast) || (route == RouteCommit) || (route == RouteTile);

  always_comb begin
    case (route)
      RouteBroadcast: begin
        tile_select = access_write ? 4'b1111 : 4'b0001;
        tile_address = byte_address[7:0] + 8'hb0;
      end
      RouteCommit: begin
        tile_select = 4'b1111;
        tile_address = 8'hfc;
      end
      default: begin
        tile_select = 4'b0001 << byte_address[9:8];
        tile_address = tile_offset;
      end
    endcase
  end

  // Refuse every test write while a test runs, and a start with no memory selected
  assign mbist_reject = is_mbist_ctrl && access_write
    && (mbist_busy || (access_wdata[31] && (access_wdata[10:0] == 11'd0)));
  assign mbist_accept = (state == Decode) && is_mbist_ctrl && access_write && access_wdata[31] && !mbist_reject;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else begin
      mbist_start <= mbist_accept;
    end
  end

  // Read the macro registers
  always_comb begin
    local_rdata = 32'd0;
    if (is_ctrl) begin
      local_rdata = {31'd0, run};
    end
    if (is_status) begin
      local_rdata = {28'd0, status};
    end
    if (is_samples) begin
      local_rdata = {20'd0, sample_count};
    end
    if (is_frame_wait) begin
      local_rdata = {30'd0, frame_wait};
    end
    if (is_staging) begin
      local_rdata = staging[staging_word];
    end
    if (is_waypoint_address) begin
      local_rdata = {24'd0, waypoint_address};
    end
    if (is_mbist_ctrl) begin
      local_rdata = {21'd0, mbist_select};
    end
    if (is_mbist_status) begin
      local_rdata = {5'd0, mbist_fail, 14'd0, mbist_done, mbist_busy};
    end
    if (is_mbist_result) begin
      for (int m = 0; m < 11; m++) begin
        if (result_memory == 4'(m)) begin
          if (result_word == 2'd0) begin
            local_rdata = {17'd0, mbist_fail_background[m], 1'b0, mbist_fail_element[m], mbist_fail_address[m]};
          end
        end
      end
    end
  end

  // Collect the tiles' answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_ready <= 1'b0;
      tile_rdata <= 32'd0;
    end else begin
      tile_ready <= |cfg_ready;
      tile_rdata <= cfg_rdata[0] | cfg_rdata[1] | cfg_rdata[2] | cfg_rdata[3];
    end
  end

  // Run one access at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= Idle;
      acknowledge <= 1'b0;
      cfg_sel <= 4'd0;
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      case (state)
        Idle: begin
          if (start) begin
            state <= Decode;
          end else if (acknowledge && !request_seen) begin
            acknowledge <= 1'b0;
          end
        end
        Decode: begin
          if (tile_access) begin
            state <= WaitTile;
            cfg_sel <= tile_select;
            cfg_valid <= 1'b1;
            cfg_write <= access_write;
          end else if (route == RouteWaypoint) begin
            state <= WaitCommit;
            commit_request <= 1'b1;
          end else if (route == RouteResult) begin
            state <= WaitChain;
          end else begin
            state <= Answer;
          end
        end
        WaitTile: begin
          if (tile_ready) begin
            state <= Answer;
            cfg_sel <= 4'd0;
          end
        end
        WaitCommit: begin
          if (commit_done) begin
            state <= Answer;
            commit_request <= 1'b0;
          end
        end
        WaitChain: begin
          state <= WaitResult;
        end
        WaitResult: begin
          state <= Answer;
        end
        default: begin
          state <= Idle;
          acknowledge <= 1'b1;
        end
      endcase
    end
  end

  // Set the tile address and data of the access
  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= 8'd0;
      cfg_wdata <= 32'd0;
    end else if ((state == Decode) && tile_access) begin
      cfg_addr <= tile_address;
      cfg_wdata <= access_wdata;
    end
  end

  // Hold the response without reset from before the acknowledge rises
  always_ff @(posedge answer_clk) begin
    if (state == Decode) begin
      response_rdata <= access_write ? 32'd0 : local_rdata;
      response_error <= !(is_ctrl || is_status || is_samples || is_commit || is_frame_wait || is_broadcast || is_staging
        || is_waypoint_address || (is_tile && tile_offset_ok) || is_mbist_ctrl || is_mbist_status || is_mbist_result)
        || mbist_reject;
    end
    if (state == WaitChain) begin
      chain_word <= mbist_result;
    end
    if (state == WaitResult) begin
      response_rdata <= chain_word;
    end
    if ((state == WaitTile) && tile_ready) begin
      response_rdata <= access_write ? 32'd0 : tile_rdata;
    end
  end

  // Write the macro registers
  assign status_clear = ((state == Decode) && is_status && access_write) ? access_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | {frame_early, frame_miss, stream_late, stream_early};
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      staging <= '0;
      waypoint_address <= 8'd0;
      mbist_select <= 11'd0;
    end else if ((state == Decode) && access_write) begin
      if (is_ctrl) begin
        run <= access_wdata[0];
      end
      if (is_staging) begin
        staging[staging_word] <= access_wdata;
      end
      if (is_waypoint_address) begin
        waypoint_address <= access_wdata[7:0];
      end
      if (is_mbist_ctrl && !mbist_reject) begin
        mbist_select <= access_wdata[10:0];
      end
    end
  end

  assign commit_address = waypoint_address;
  assign commit_data = staging;

  // Check that closed gates hold their registers
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !access_enable
    |=> $stable({access_address, access_write, access_wdata}));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !answer_enable
    |=> $stable({response_rdata, response_error, chain_word, cfg_addr, cfg_wdata}));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !write_enable
    |=> $stable({run, staging, waypoint_address, mbist_select}));

endmodule
