// Reset crossings testbench
`timescale 1ns/1ps

module tb_reset_crossings;

  localparam real CLK_PERIOD = 7.518;
  localparam real PCLK_PERIOD = 20.0;

  // Shortest pulse of either reset, 8 clk and 4 pclk cycles
  localparam real RESET_MINIMUM = (8 * CLK_PERIOD > 4 * PCLK_PERIOD) ? 8 * CLK_PERIOD : 4 * PCLK_PERIOD;
  localparam real RESET_LONG = 200.0;

  // Keep every reset edge this far from a clock edge, so that the simulator's order of events decides nothing
  localparam real EDGE_CLEARANCE = 0.02;

  // Master's output delay and wait limit, errors printed, simulated time allowed
  localparam real DRIVE_DELAY = 1.0;
  localparam int  WAIT_LIMIT = 64;
  localparam int  ERROR_LIMIT = 40;
  localparam real WATCHDOG_NS = 50.0e6;

  // Transfer outcomes
  localparam int PENDING = 0;
  localparam int OKAY = 1;
  localparam int ERROR = 2;
  localparam int DROPPED = 3;
  localparam int HUNG = 4;

  // Registers that the bench models
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] SAMPLES = 16'h0008;
  localparam logic [15:0] TX_X = 16'h0010;
  localparam logic [15:0] WP_DATA0 = 16'h0100;
  localparam logic [15:0] WP_DATA1 = 16'h0104;
  localparam logic [15:0] WP_ADDR = 16'h0118;
  localparam logic [15:0] MBIST_BITS_LO = 16'h0304;
  localparam logic [15:0] TILE1_E_X = 16'h1100;
  localparam logic [15:0] MODELED [9] = '{CTRL, STATUS, SAMPLES, TX_X, WP_DATA0, WP_DATA1, WP_ADDR, MBIST_BITS_LO,
                                          TILE1_E_X};

  // Flags that the stream's spacing raises in STATUS, and the samples it leaves counted
  localparam logic [31:0] STREAM_FLAGS = 32'h3;
  localparam logic [31:0] STREAM_SAMPLES = 32'd2;

  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] wdata;
    bit          must_okay;
    int          outcome;
    real         setup_ns;
    longint      setup_edge;
    real         end_ns;
    longint      end_edge;
    logic [31:0] rdata;
    bit          reset_at_setup;
    int          starts;
    real         start_ns;
    logic [31:0] expected;
    bit          answered;
    real         answer_ns;
  } transfer_t;

  // Ports of the design
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        stream_valid;
  logic        dac_frame;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [47:0] dac_data;
  logic        dac_strobe;
  logic [10:0] scan_out;

  // Clock state
  longint      clk_edges;
  longint      pclk_edges;
  real         pclk_stretch;
  bit          checking;

  // Case state
  string       case_name;
  int          cases;
  int          errors;
  int          findings [string];
  int          serial;
  transfer_t   transfers [$];
  logic [31:0] model [logic [15:0]];
  int          last_started;
  int          presetn_falls;
  real         rst_fall_ns;
  longint      rst_fall_pclk_edge;
  bit          waiting_at_rst_fall;
  real         apb_rise_ns;
  longint      apb_fall_clk_edge;
  bit          apb_gate_seen;
  int          requests_in_case;
  int          requests_after_rise;
  real         request_fall_ns;
  real         clk_idle_ns;
  bit          clk_idle;

  // Figures
  int          abort_end_min;
  int          abort_end_max;
  int          gate_edge_min;
  int          gate_edge_max;
  int          late_start_max;
  int          late_starts;
  real         rst_margin_min;
  string       rst_margin_case;
  real         apb_margin_min;
  string       apb_margin_case;
  bit          measure_rst_margin;
  bit          measure_apb_margin;

  wrangel_rte dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .stream_valid (stream_valid),
    .stream_i     (12'd0),
    .stream_q     (12'd0),
    .sweep_trigger(1'b0),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .dac_frame    (dac_frame),
    .dac_mute     (8'd0),
    .dac_data     (dac_data),
    .dac_strobe   (dac_strobe),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (11'd0),
    .scan_out     (scan_out)
  );

  // Clocks
  // The edge counters move just before each rising edge, so that a process woken by the edge reads its number.
  initial begin
    clk = 1'b0;
    clk_edges = 0;
    forever begin
      #(CLK_PERIOD / 2);
      clk_edges++;
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Stretch one low phase of pclk where the bench asks, to set its phase against clk
  initial begin
    pclk = 1'b0;
    pclk_edges = 0;
    pclk_stretch = 0.0;
    #1.3;
    forever begin
      #(PCLK_PERIOD / 2 + pclk_stretch);
      pclk_stretch = 0.0;
      pclk_edges++;
      pclk = 1'b1;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
    end
  end

  // Frame the DAC every fourth clk edge, so that no set waits and FRAME_MISS stays clear
  initial begin
    dac_frame = 1'b0;
  end

  always @(posedge clk) begin
    dac_frame <= clk_edges % 4 == 0;
  end

  always @(rst_n) begin
    tb_memory_pkg::in_reset = rst_n !== 1'b1;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("the bench did not finish");
    $display("reset_crossings: FAIL, watchdog");
    $error("watchdog");
    $finish;
  end

  // Count each finding by its text, and print its first occurrences with the case and the details
  function automatic void fail(input string finding, input string detail = "");
    errors++;
    findings[finding]++;
    if (errors <= ERROR_LIMIT) begin
      $display("reset_crossings: ERROR %s: %s%s (t=%0.3f ns)", case_name, finding,
               detail == "" ? "" : {" (", detail, ")"}, $realtime);
    end
  endfunction

  // Check the response while apb_pready is low, and the ready while the presetn port is low
  always @(posedge pclk) begin
    if (checking && apb_pready !== 1'b1 && (apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)) begin
      fail("the slave answers while apb_pready is low",
           $sformatf("apb_pready %b with apb_pslverr %b and apb_prdata 0x%08h", apb_pready, apb_pslverr, apb_prdata));
    end
    if (checking && apb_pready === 1'b1 && $isunknown({apb_pslverr, apb_prdata})) begin
      fail("the slave answers with unknown data or error");
    end
  end

  always @(negedge pclk) begin
    #0.1;
    if (checking && presetn === 1'b0 && apb_pready !== 1'b0) begin
      fail("apb_pready is high while presetn is low");
    end
  end

  // Register model
  function automatic void model_reset();
    foreach (MODELED[i]) begin
      model[MODELED[i]] = 32'd0;
    end
  endfunction

  function automatic void model_write(input logic [15:0] address, input logic [31:0] data);
    case (address)
      CTRL: model[CTRL] = {31'd0, data[0]};
      STATUS: model[STATUS] = model[STATUS] & ~{28'd0, data[3:0]};
      SAMPLES, MBIST_BITS_LO: ;
      WP_ADDR: model[WP_ADDR] = {24'd0, data[7:0]};
      TX_X, TILE1_E_X: model[address] = {{6{data[25]}}, data[25:0]};
      default: model[address] = data;
    endcase
  endfunction

  // Data of a transfer, unique within a run so that the clk side's payload names its transfer
  function automatic logic [31:0] payload(input logic [15:0] address, input logic write);
    serial++;
    if (!write) begin
      return {8'ha5, 24'(serial)};
    end
    case (address)
      CTRL: return {31'(serial), 1'b1};
      STATUS: return {28'(serial), 4'b0001};
      WP_ADDR: return {24'(serial), 8'(serial) ^ 8'h5c};
      TX_X, TILE1_E_X: return {7'd0, 25'(serial) ^ 25'h0aa5555};
      default: return {16'(serial) ^ 16'h3c3c, ~16'(serial)};
    endcase
  endfunction

  // Note each access that the clk side starts, and the first clk edge at which presetn's copy blocks a start
  // Both are read at the clk edge, before the edge's updates, so they are the values that the state register takes.
  always @(posedge clk) begin
    int edge_count;
    if (checking && dut.u_regs.start === 1'b1) begin
      note_start(dut.u_regs.request_write, dut.u_regs.request_address, dut.u_regs.request_wdata);
    end
    if (checking && rst_n === 1'b1 && presetn === 1'b0 && !apb_gate_seen && dut.u_regs.apb_reset_n === 1'b0) begin
      apb_gate_seen = 1'b1;
      edge_count = int'(clk_edges - apb_fall_clk_edge);
      gate_edge_min = edge_count < gate_edge_min ? edge_count : gate_edge_min;
      gate_edge_max = edge_count > gate_edge_max ? edge_count : gate_edge_max;
    end
  end

  task automatic note_start(input logic write, input logic [13:0] word, input logic [31:0] data);
    int found;
    found = -1;
    foreach (transfers[i]) begin
      if (transfers[i].write === write && transfers[i].address[15:2] === word && transfers[i].wdata === data) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail("the clk side starts an access that no transfer asked for",
           $sformatf("%s of 0x%04h with 0x%08h", write ? "write" : "read", {word, 2'b00}, data));
      return;
    end
    last_started = found;
    transfers[found].starts++;
    if (transfers[found].starts > 1) begin
      fail("the clk side serves a transfer a second time", $sformatf("0x%04h", transfers[found].address));
      return;
    end
    transfers[found].start_ns = $realtime;
    transfers[found].expected = model[transfers[found].address];
    if (write) begin
      model_write(transfers[found].address, data);
    end
    if (rst_n === 1'b1 && presetn === 1'b0) begin
      late_starts++;
      if (clk_edges - apb_fall_clk_edge > late_start_max) begin
        late_start_max = int'(clk_edges - apb_fall_clk_edge);
      end
    end
  endtask

  always @(posedge dut.u_regs.acknowledge) begin
    if (checking && last_started >= 0 && last_started < transfers.size()) begin
      transfers[last_started].answered = 1'b1;
      transfers[last_started].answer_ns = $realtime;
    end
  end

  // Check that the pclk side has dropped its request when the clk side leaves reset
  always @(negedge dut.u_apb_slave.request) begin
    request_fall_ns = $realtime;
  end

  always @(posedge dut.clk_rst_n) begin
    if (checking && rst_fall_ns >= 0.0) begin
      if (dut.u_apb_slave.request !== 1'b0) begin
        fail("the request is still high as the clk side leaves reset");
      end else if (measure_rst_margin && request_fall_ns > rst_fall_ns
                   && $realtime - request_fall_ns < rst_margin_min) begin
        rst_margin_min = $realtime - request_fall_ns;
        rst_margin_case = case_name;
      end
    end
  end

  // Check that the clk side is idle whenever a request rises
  always @(dut.u_regs.state or dut.u_regs.acknowledge or dut.u_regs.request_seen) begin
    if (dut.u_regs.state === 3'd0 && dut.u_regs.acknowledge === 1'b0 && dut.u_regs.request_seen === 1'b0) begin
      if (!clk_idle) begin
        clk_idle_ns = $realtime;
      end
      clk_idle = 1'b1;
    end else begin
      clk_idle = 1'b0;
    end
  end

  always @(posedge dut.u_apb_slave.request) begin
    if (checking) begin
      requests_in_case++;
      if (!clk_idle) begin
        fail("a request rises while the clk side still runs an access");
      end
      if (apb_rise_ns >= 0.0 && $realtime > apb_rise_ns) begin
        requests_after_rise++;
        if (measure_apb_margin && requests_after_rise == 1 && $realtime - clk_idle_ns < apb_margin_min) begin
          apb_margin_min = $realtime - clk_idle_ns;
          apb_margin_case = case_name;
        end
      end
    end
  end

  // Range of a figure, which fails when nothing was measured
  function automatic string span(input int low, input int high);
    if (high < low) begin
      fail("a figure was not measured");
      return "none";
    end
    return $sformatf("%0d to %0d", low, high);
  endfunction

  // Time since the last rising clk edge
  function automatic real clk_phase(input real time_ns);
    real since_first;
    since_first = time_ns - CLK_PERIOD / 2;
    return since_first - CLK_PERIOD * $floor(since_first / CLK_PERIOD);
  endfunction

  // Resets
  // Each reset edge is moved off the clk edges here. The cases place them off the pclk edges themselves.
  task automatic clear_clk_edge();
    real phase;
    phase = clk_phase($realtime);
    if (phase < EDGE_CLEARANCE || phase > CLK_PERIOD - EDGE_CLEARANCE) begin
      #(1.5 * EDGE_CLEARANCE);
    end
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic assert_rst_n();
    clear_clk_edge();
    rst_fall_ns = $realtime;
    rst_fall_pclk_edge = pclk_edges;
    waiting_at_rst_fall = dut.u_apb_slave.waiting === 1'b1;
    model_reset();
    rst_n = 1'b0;
  endtask

  task automatic release_rst_n();
    clear_clk_edge();
    rst_n = 1'b1;
  endtask

  task automatic assert_presetn();
    clear_clk_edge();
    presetn_falls++;
    apb_fall_clk_edge = clk_edges;
    apb_gate_seen = 1'b0;
    presetn = 1'b0;
  endtask

  task automatic release_presetn();
    clear_clk_edge();
    apb_rise_ns = $realtime;
    requests_after_rise = 0;
    presetn = 1'b1;
  endtask

  // Set the clk phase at the second pclk edge from now, counted from the last clk edge. Call just after a pclk edge.
  task automatic align_clocks(input real phase);
    real stretch;
    stretch = phase - clk_phase($realtime + 2 * PCLK_PERIOD);
    pclk_stretch = stretch - CLK_PERIOD * $floor(stretch / CLK_PERIOD);
  endtask

  // One APB transfer, driven after a delay and dropped when presetn falls, as a master that shares presetn does
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data, input real delay,
                          output int index);
    transfer_t record;
    int falls;
    int cycles;
    record.write = write;
    record.address = address;
    record.wdata = data;
    record.must_okay = 1'b0;
    record.outcome = PENDING;
    record.setup_ns = -1.0;
    record.setup_edge = -1;
    record.end_ns = -1.0;
    record.end_edge = -1;
    record.rdata = 32'd0;
    record.reset_at_setup = 1'b0;
    record.starts = 0;
    record.start_ns = -1.0;
    record.expected = 32'd0;
    record.answered = 1'b0;
    record.answer_ns = -1.0;
    transfers.push_back(record);
    index = transfers.size() - 1;
    falls = presetn_falls;
    #(delay);

    // Drive the setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk or negedge presetn);
    if (presetn_falls != falls) begin
      drop(index);
      return;
    end
    transfers[index].setup_ns = $realtime;
    transfers[index].setup_edge = pclk_edges;
    transfers[index].reset_at_setup = rst_n !== 1'b1;

    // Wait in the access phase for the ready
    #(DRIVE_DELAY);
    if (presetn_falls != falls) begin
      drop(index);
      return;
    end
    apb_penable = 1'b1;
    cycles = 0;
    forever begin
      @(posedge pclk or negedge presetn);
      if (presetn_falls != falls) begin
        drop(index);
        return;
      end
      cycles++;
      if (apb_pready === 1'b1) begin
        transfers[index].outcome = apb_pslverr === 1'b0 ? OKAY : ERROR;
        transfers[index].rdata = apb_prdata;
        transfers[index].end_ns = $realtime;
        transfers[index].end_edge = pclk_edges;
        #(DRIVE_DELAY);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (cycles >= WAIT_LIMIT) begin
        transfers[index].outcome = HUNG;
        transfers[index].end_ns = $realtime;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end
  endtask

  task automatic drop(input int index);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    transfers[index].outcome = DROPPED;
    transfers[index].end_ns = $realtime;
  endtask

  task automatic write_register(input logic [15:0] address);
    int index;
    @(posedge pclk);
    transfer(1'b1, address, payload(address, 1'b1), DRIVE_DELAY, index);
    transfers[index].must_okay = 1'b1;
  endtask

  task automatic read_register(input logic [15:0] address);
    int index;
    @(posedge pclk);
    transfer(1'b0, address, payload(address, 1'b0), DRIVE_DELAY, index);
    transfers[index].must_okay = 1'b1;
  endtask

  // Read every modeled register, each of which must end normally with the model's value
  task automatic read_back();
    repeat (12) @(posedge pclk);
    foreach (MODELED[i]) begin
      read_register(MODELED[i]);
    end
  endtask

  // Start a case from both resets, the stream's flags raised if asked
  task automatic open_case(input string name, input bit flags);
    case_name = name;
    cases++;
    if (cases % 250 == 0) begin
      $display("reset_crossings: %0d cases run, %0d errors", cases, errors);
    end
    transfers.delete();
    last_started = -1;
    requests_in_case = 0;
    @(posedge pclk);
    #2.0;
    assert_rst_n();
    assert_presetn();
    #(RESET_LONG);
    release_rst_n();
    release_presetn();
    repeat (8) @(posedge pclk);
    rst_fall_ns = -1.0;
    apb_rise_ns = -1.0;
    if (flags) begin
      raise_flags();
    end
  endtask

  // Send two valids a clock apart and one late, which sets STREAM_EARLY and STREAM_LATE and counts two samples
  task automatic raise_flags();
    @(posedge clk);
    #1.0;
    stream_valid = 1'b1;
    repeat (2) @(posedge clk);
    #1.0;
    stream_valid = 1'b0;
    repeat (7) @(posedge clk);
    #1.0;
    stream_valid = 1'b1;
    @(posedge clk);
    #1.0;
    stream_valid = 1'b0;
    repeat (4) @(posedge clk);
    model[STATUS] = STREAM_FLAGS;
    model[SAMPLES] = STREAM_SAMPLES;
  endtask

  // Judge every transfer of the case
  task automatic close_case();
    string name;
    foreach (transfers[i]) begin
      name = $sformatf("%s of 0x%04h", transfers[i].write ? "write" : "read", transfers[i].address);
      case (transfers[i].outcome)
        HUNG: begin
          fail("a transfer has no apb_pready within the wait limit", name);
        end
        PENDING: begin
          fail("a transfer never ended", name);
        end
        OKAY: begin
          if (transfers[i].starts != 1) begin
            fail("a transfer ends normally without being served exactly once",
                 $sformatf("%s, served %0d times", name, transfers[i].starts));
          end else if (!transfers[i].answered || transfers[i].answer_ns > transfers[i].end_ns) begin
            fail("a transfer ends normally before the clk side answered", name);
          end else if (rst_fall_ns > transfers[i].setup_ns && rst_fall_ns < transfers[i].end_ns
                       && transfers[i].answer_ns > rst_fall_ns) begin
            fail("a transfer ends normally, though rst_n fell while it waited",
                 $sformatf("%s with 0x%08h", name, transfers[i].rdata));
          end else if (transfers[i].reset_at_setup) begin
            fail("a transfer set up while rst_n was low ends normally", name);
          end else if (!transfers[i].write && transfers[i].rdata !== transfers[i].expected) begin
            fail("a read ends normally with other data than the register held",
                 $sformatf("%s with 0x%08h, not 0x%08h", name, transfers[i].rdata, transfers[i].expected));
          end
        end
        ERROR: begin
          if (transfers[i].rdata !== 32'd0) begin
            fail("a transfer ends with pslverr and data", $sformatf("%s with 0x%08h", name, transfers[i].rdata));
          end
          if (transfers[i].must_okay) begin
            fail("a transfer that must end normally ends with pslverr", name);
          end
          if (transfers[i].starts > 0 && transfers[i].start_ns > transfers[i].end_ns) begin
            fail("a transfer is served after it ended with pslverr", name);
          end else if (transfers[i].starts > 0
                       && !(rst_fall_ns > transfers[i].start_ns && rst_fall_ns < transfers[i].end_ns)) begin
            fail("a transfer ends with pslverr, but the clk side served it", name);
          end
        end
        DROPPED: begin
          if (transfers[i].must_okay) begin
            fail("a transfer that must end normally was dropped", name);
          end
          if (transfers[i].starts > 0 && apb_rise_ns >= 0.0 && transfers[i].start_ns > apb_rise_ns) begin
            fail("a transfer dropped as presetn fell is served after presetn rises", name);
          end
        end
        default: ;
      endcase
    end
  endtask

  // rst_n alone while a read waits for the clk side, after a read that ended with other data
  task automatic rst_n_during_read(input real phase, input real offset, output int target);
    real setup_ns;
    open_case($sformatf("rst_n at %0.2f ns from the read's setup edge, clk phase %0.2f ns", offset, phase), 1'b0);
    write_register(WP_DATA0);
    write_register(WP_DATA1);
    read_register(WP_DATA1);
    @(posedge pclk);
    align_clocks(phase);
    @(posedge pclk);
    setup_ns = $realtime + PCLK_PERIOD;
    fork
      transfer(1'b0, WP_DATA0, payload(WP_DATA0, 1'b0), DRIVE_DELAY, target);
      begin
        wait_until(setup_ns + offset);
        assert_rst_n();
        #(RESET_LONG);
        release_rst_n();
      end
    join
    read_back();
    close_case();
  endtask

  // presetn alone in a write or a read, or no reset to find the clk edge that starts the access
  task automatic presetn_during(input logic write, input logic [15:0] address, input real phase, input real offset,
                                input bit pulse, input real length, output int target);
    real setup_ns;
    open_case($sformatf("presetn at %0.2f ns from the setup edge of a %s of 0x%04h, clk phase %0.2f ns, %0.0f ns long",
                        offset, write ? "write" : "read", address, phase, length), 1'b1);
    write_register(WP_DATA0);
    write_register(WP_DATA1);
    write_register(WP_ADDR);
    write_register(TX_X);
    write_register(TILE1_E_X);
    @(posedge pclk);
    align_clocks(phase);
    @(posedge pclk);
    setup_ns = $realtime + PCLK_PERIOD;
    fork
      transfer(write, address, payload(address, write), DRIVE_DELAY, target);
      if (pulse) begin
        wait_until(setup_ns + offset);
        assert_presetn();
        #(length);
        release_presetn();
      end
    join
    read_back();
    close_case();
  endtask

  // A setup phase sampled at the first pclk edge after presetn rises, the ready's release slipped if asked
  task automatic presetn_rise_with_setup(input real phase, input real lead, input bit early, input bit slip,
                                         output int target, output longint rise_edge, output int requests);
    open_case($sformatf("presetn %0.2f ns before pclk edge 1, psel %s, clk phase %0.2f ns%s", lead,
                        early ? "high before it" : "rising after it", phase, slip ? ", ready slipped" : ""), 1'b0);
    write_register(WP_DATA0);
    @(posedge pclk);
    #2.0;
    assert_presetn();
    repeat (4) @(posedge pclk);
    align_clocks(phase);
    @(posedge pclk);
    rise_edge = pclk_edges;
    requests = requests_in_case;
    fork
      if (early) begin
        transfer(1'b0, WP_DATA0, payload(WP_DATA0, 1'b0), DRIVE_DELAY, target);
      end else begin
        wait_until($realtime + PCLK_PERIOD - lead);
        transfer(1'b0, WP_DATA0, payload(WP_DATA0, 1'b0), lead / 2, target);
      end
      // Hold the ready low over edge 1 where asked, as presetn rising within its recovery time would
      begin
        wait_until($realtime + PCLK_PERIOD - lead);
        if (slip) begin
          force dut.u_apb_slave.apb_pready = 1'b0;
        end
        release_presetn();
        if (slip) begin
          @(posedge pclk);
          #0.5;
          release dut.u_apb_slave.apb_pready;
        end
      end
    join
    repeat (4) @(posedge pclk);
    requests = requests_in_case - requests;
    read_back();
    close_case();
  endtask

  // A write whose setup phase is sampled at the k-th pclk edge after a reset rises
  task automatic first_setup(input bit apb_side, input int k, input real phase, input real lead, output int target,
                             output longint rise_edge);
    open_case($sformatf("write set up at pclk edge %0d after %s rises %0.2f ns before edge 1, clk phase %0.2f ns", k,
                        apb_side ? "presetn" : "rst_n", lead, phase), 1'b0);
    write_register(WP_DATA0);
    @(posedge pclk);
    #2.0;
    if (apb_side) begin
      assert_presetn();
    end else begin
      assert_rst_n();
    end
    repeat (4) @(posedge pclk);
    align_clocks(phase);
    @(posedge pclk);
    rise_edge = pclk_edges;
    wait_until($realtime + PCLK_PERIOD - lead);
    if (apb_side) begin
      release_presetn();
    end else begin
      release_rst_n();
    end
    if (k == 1) begin
      transfer(1'b1, WP_DATA0, payload(WP_DATA0, 1'b1), lead / 2, target);
    end else begin
      repeat (k - 1) @(posedge pclk);
      transfer(1'b1, WP_DATA0, payload(WP_DATA0, 1'b1), DRIVE_DELAY, target);
    end
    read_back();
    close_case();
  endtask

  // The shortest reset in a transfer, with transfers back to back until three end normally after it
  task automatic minimum_pulse(input bit apb_side, input logic write, input logic [15:0] address, input real phase,
                               input real offset);
    real setup_ns;
    bit released;
    int target;
    open_case($sformatf("%0.1f ns %s at %0.2f ns from the setup edge of a %s of 0x%04h, clk phase %0.2f ns",
                        RESET_MINIMUM, apb_side ? "presetn" : "rst_n", offset, write ? "write" : "read", address,
                        phase), 1'b0);
    write_register(WP_DATA0);
    write_register(TILE1_E_X);
    @(posedge pclk);
    align_clocks(phase);
    @(posedge pclk);
    setup_ns = $realtime + PCLK_PERIOD;
    released = 1'b0;
    fork
      begin
        int index;
        int normal;
        int count;
        logic [15:0] next;
        transfer(write, address, payload(address, write), DRIVE_DELAY, target);
        normal = 0;
        count = 0;
        while ((!released || normal < 3) && count < 24) begin
          if (presetn !== 1'b1) begin
            wait (presetn === 1'b1);
          end
          next = (count % 4 < 2) ? WP_DATA1 : TILE1_E_X;
          transfer(count % 2 == 0, next, payload(next, count % 2 == 0), 0.01, index);
          if (released && transfers[index].outcome == OKAY) begin
            normal++;
          end
          count++;
        end
        if (normal < 3) begin
          fail("fewer than three transfers end normally after the reset");
        end
      end
      begin
        wait_until(setup_ns + offset);
        if (apb_side) begin
          assert_presetn();
          #(RESET_MINIMUM);
          release_presetn();
        end else begin
          assert_rst_n();
          #(RESET_MINIMUM);
          release_rst_n();
        end
        released = 1'b1;
      end
    join
    read_back();
    close_case();
  endtask

  // Clk phases at the setup edge, and offsets within a pclk cycle
  localparam int PHASES = 4;
  localparam real PHASE_LIST [PHASES] = '{0.41, 2.29, 4.17, 6.05};
  localparam int SUBS = 5;
  localparam real SUB_LIST [SUBS] = '{0.05, 5.0, 10.0, 15.0, 19.95};

  initial begin
    int target;
    longint rise_edge;
    int count;
    int outcome_count [string];
    real start_offset;
    int first_taken_min [2];
    int first_taken_max [2];
    int refused_max [2];
    int length_min [5];
    int length_max [5];
    string kind_name [5];
    logic [15:0] kind_address [5];
    logic kind_write [5];
    int total_rule_errors;

    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 16'd0;
    apb_pwdata = 32'd0;
    stream_valid = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    errors = 0;
    cases = 0;
    serial = 0;
    presetn_falls = 0;
    rst_fall_ns = -1.0;
    apb_rise_ns = -1.0;
    request_fall_ns = -1.0;
    clk_idle_ns = 0.0;
    clk_idle = 1'b0;
    abort_end_min = 1000;
    abort_end_max = -1;
    gate_edge_min = 1000;
    gate_edge_max = -1;
    late_start_max = 0;
    late_starts = 0;
    rst_margin_min = 1.0e9;
    apb_margin_min = 1.0e9;
    measure_rst_margin = 1'b0;
    measure_apb_margin = 1'b0;
    model_reset();

    // Lower both resets before the first clock edge
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LONG);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    checking = 1'b1;
    $display("reset_crossings: clk %0.3f ns, pclk %0.1f ns, shortest reset %0.1f ns", CLK_PERIOD, PCLK_PERIOD,
             RESET_MINIMUM);

    // Measure transfer lengths over the clk phases at the rated clocks
    kind_name = '{"STATUS read", "WP_DATA0 write", "tile 1 E_X read", "tile 1 E_X write", "MBIST_BITS_LO read"};
    kind_address = '{STATUS, WP_DATA0, TILE1_E_X, TILE1_E_X, MBIST_BITS_LO};
    kind_write = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    open_case("transfer lengths", 1'b1);
    foreach (kind_name[k]) begin
      length_min[k] = 1000;
      length_max[k] = -1;
      for (int p = 0; p < 40; p++) begin
        @(posedge pclk);
        align_clocks((p + 0.5) * CLK_PERIOD / 40);
        @(posedge pclk);
        transfer(kind_write[k], kind_address[k], payload(kind_address[k], kind_write[k]), DRIVE_DELAY, target);
        transfers[target].must_okay = 1'b1;
        if (transfers[target].outcome == OKAY) begin
          count = int'(transfers[target].end_edge - transfers[target].setup_edge) + 1;
          length_min[k] = count < length_min[k] ? count : length_min[k];
          length_max[k] = count > length_max[k] ? count : length_max[k];
        end
      end
      $display("reset_crossings: %s takes %0d to %0d pclk cycles over 40 clk phases", kind_name[k], length_min[k],
               length_max[k]);
    end
    read_back();
    close_case();

    // Sweep rst_n over every pclk cycle of a waiting read
    $display("reset_crossings: rst_n during a read, %0d cases", 9 * SUBS * PHASES);
    count = 0;
    for (int cycle = -1; cycle < 8; cycle++) begin
      foreach (SUB_LIST[s]) begin
        foreach (PHASE_LIST[p]) begin
          rst_n_during_read(PHASE_LIST[p], cycle * PCLK_PERIOD + SUB_LIST[s], target);
          if (transfers[target].outcome == ERROR && waiting_at_rst_fall) begin
            count = int'(transfers[target].end_edge - rst_fall_pclk_edge);
            abort_end_min = count < abort_end_min ? count : abort_end_min;
            abort_end_max = count > abort_end_max ? count : abort_end_max;
            outcome_count[$sformatf("waiting, pslverr at pclk edge %0d", count)]++;
          end else if (transfers[target].outcome == ERROR && transfers[target].setup_ns > rst_fall_ns) begin
            count = int'(transfers[target].end_edge - rst_fall_pclk_edge);
            outcome_count[$sformatf("set up after the fall, pslverr at pclk edge %0d", count)]++;
          end else if (transfers[target].outcome == OKAY && transfers[target].end_ns < rst_fall_ns) begin
            outcome_count["ended before the fall"]++;
          end else if (transfers[target].outcome == OKAY) begin
            outcome_count["waiting, answered before the fall, right data"]++;
          end else begin
            outcome_count["other"]++;
          end
        end
      end
    end
    foreach (outcome_count[name]) begin
      $display("reset_crossings:   %0d cases %s", outcome_count[name], name);
    end
    outcome_count.delete();

    // Sweep presetn over every pclk cycle of each write and a read, and finely around the clk side's start
    begin
      logic target_write [5];
      logic [15:0] target_address [5];
      target_write = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0};
      target_address = '{STATUS, WP_DATA0, TILE1_E_X, CTRL, WP_DATA0};
      $display("reset_crossings: presetn during writes and a read, %0d cases", 5 * 3 * (1 + 9 * 3 + 21));
      foreach (target_write[t]) begin
        for (int p = 0; p < 3; p++) begin
          presetn_during(target_write[t], target_address[t], PHASE_LIST[p], 0.0, 1'b0, 0.0, target);
          start_offset = transfers[target].start_ns - transfers[target].setup_ns;
          for (int cycle = -1; cycle < 8; cycle++) begin
            for (int s = 0; s < SUBS; s += 2) begin
              presetn_during(target_write[t], target_address[t], PHASE_LIST[p], cycle * PCLK_PERIOD + SUB_LIST[s],
                             1'b1, 100.0, target);
              outcome_count[transfers[target].starts > 0 ? "served" : "not served"]++;
            end
          end
          for (int j = -16; j <= 4; j++) begin
            presetn_during(target_write[t], target_address[t], PHASE_LIST[p], start_offset + j * CLK_PERIOD / 8,
                           1'b1, 100.0, target);
            outcome_count[transfers[target].starts > 0 ? "served" : "not served"]++;
          end
        end
      end
      foreach (outcome_count[name]) begin
        $display("reset_crossings:   %0d cases %s", outcome_count[name], name);
      end
      outcome_count.delete();
    end

    // Set up a read in the first pclk cycle after presetn rises, with the ready released on time and one edge late
    $display("reset_crossings: setup phase at presetn's release, %0d cases", 2 * 2 * SUBS * 2);
    for (int slip = 0; slip < 2; slip++) begin
      for (int early = 0; early < 2; early++) begin
        foreach (SUB_LIST[s]) begin
          for (int p = 0; p < PHASES; p += 2) begin
            presetn_rise_with_setup(PHASE_LIST[p], SUB_LIST[s] > 19.0 ? 19.0 : SUB_LIST[s], early, slip, target,
                                    rise_edge, count);
            if (count != 0) begin
              fail("a request reaches the clk side");
            end
            count = int'(transfers[target].end_edge - rise_edge);
            if (transfers[target].outcome != ERROR || count != 2 + slip) begin
              fail("the read does not end with pslverr at the expected pclk edge",
                   $sformatf("ends %s at edge %0d, not %0d",
                             transfers[target].outcome == OKAY ? "normally" : "otherwise", count, 2 + slip));
            end
            if (transfers[target].setup_edge - rise_edge != 1) begin
              fail("the setup phase is sampled at another pclk edge than meant",
                   $sformatf("edge %0d", transfers[target].setup_edge - rise_edge));
            end
            outcome_count[$sformatf("%s, pslverr at pclk edge %0d", slip ? "ready slipped" : "ready on time",
                                    count)]++;
          end
        end
      end
    end
    foreach (outcome_count[name]) begin
      $display("reset_crossings:   %0d cases %s", outcome_count[name], name);
    end
    outcome_count.delete();

    // Find the first setup phase taken after each reset rises
    for (int side = 1; side >= 0; side--) begin
      first_taken_min[side] = 1000;
      first_taken_max[side] = -1;
      refused_max[side] = -1;
      $display("reset_crossings: first setup phase taken after %s rises, %0d cases", side ? "presetn" : "rst_n",
               7 * SUBS * 2);
      foreach (SUB_LIST[s]) begin
        for (int p = 1; p < PHASES; p += 2) begin
          int first;
          first = -1;
          for (int k = 1; k <= 7; k++) begin
            first_setup(side, k, PHASE_LIST[p], SUB_LIST[s], target, rise_edge);
            if (transfers[target].setup_edge - rise_edge != k) begin
              fail("the setup phase is sampled at another pclk edge than meant",
                   $sformatf("edge %0d", transfers[target].setup_edge - rise_edge));
            end
            if (transfers[target].outcome == OKAY) begin
              first = first < 0 ? k : first;
            end else if (transfers[target].outcome == ERROR && first < 0) begin
              refused_max[side] = k > refused_max[side] ? k : refused_max[side];
            end else begin
              fail("a write fails to end normally after an earlier setup phase was taken",
                   $sformatf("set up at pclk edge %0d, ends %s, one at edge %0d taken", k,
                             transfers[target].outcome == ERROR ? "with pslverr" : "otherwise", first));
            end
          end
          if (first < 0) begin
            fail("no setup phase up to pclk edge 7 is taken");
          end else begin
            first_taken_min[side] = first < first_taken_min[side] ? first : first_taken_min[side];
            first_taken_max[side] = first > first_taken_max[side] ? first : first_taken_max[side];
          end
        end
      end
    end

    // Run the shortest resets in transfers, at every pclk offset over the handshake and at each clk phase
    $display("reset_crossings: shortest rst_n in a transfer, %0d cases", 2 * 7 * 9 * 2);
    measure_rst_margin = 1'b1;
    for (int t = 0; t < 2; t++) begin
      for (int cycle = 0; cycle < 7; cycle++) begin
        for (int s = 0; s < 9; s++) begin
          for (int p = 0; p < PHASES; p += 2) begin
            minimum_pulse(1'b0, t == 1, t == 1 ? TILE1_E_X : WP_DATA0, PHASE_LIST[p + t],
                          cycle * PCLK_PERIOD + 0.05 + s * 2.4875);
          end
        end
      end
    end
    measure_rst_margin = 1'b0;

    $display("reset_crossings: shortest presetn in a write, %0d cases", 2 * 2 * (8 * 3 + 21));
    measure_apb_margin = 1'b1;
    for (int t = 0; t < 2; t++) begin
      for (int p = 0; p < 2; p++) begin
        presetn_during(1'b1, t == 1 ? TILE1_E_X : WP_DATA0, PHASE_LIST[2 * p + t], 0.0, 1'b0, 0.0, target);
        start_offset = transfers[target].start_ns - transfers[target].setup_ns;
        for (int cycle = -1; cycle < 7; cycle++) begin
          for (int s = 0; s < SUBS; s += 2) begin
            minimum_pulse(1'b1, 1'b1, t == 1 ? TILE1_E_X : WP_DATA0, PHASE_LIST[2 * p + t],
                          cycle * PCLK_PERIOD + SUB_LIST[s]);
          end
        end
        for (int j = -16; j <= 4; j++) begin
          minimum_pulse(1'b1, 1'b1, t == 1 ? TILE1_E_X : WP_DATA0, PHASE_LIST[2 * p + t],
                        start_offset + j * CLK_PERIOD / 8);
        end
      end
    end
    measure_apb_margin = 1'b0;

    // Report the figures, each of which must have been measured
    case_name = "figures";
    $display("FIGURE first_setup_after_presetn %s pclk edges, earlier ones pslverr (last at %0d)",
             span(first_taken_min[1], first_taken_max[1]), refused_max[1]);
    $display("FIGURE first_setup_after_rst_n %s pclk edges, earlier ones pslverr (last at %0d)",
             span(first_taken_min[0], first_taken_max[0]), refused_max[0]);
    $display("FIGURE waiting_read_error_after_rst_n %s pclk edges", span(abort_end_min, abort_end_max));
    $display("FIGURE no_start_after_presetn %s clk edges, %s", span(gate_edge_min, gate_edge_max),
             late_starts == 0 ? "no start after the fall"
             : $sformatf("%0d starts after the fall, the latest at edge %0d", late_starts, late_start_max));
    foreach (kind_name[k]) begin
      $display("FIGURE transfer_cycles %s %s", kind_name[k], span(length_min[k], length_max[k]));
    end
    if (rst_margin_min < 1.0e9) begin
      $display("FIGURE rst_n_request_margin %0.3f ns (%s)", rst_margin_min, rst_margin_case);
    end else begin
      fail("a figure was not measured", "rst_n_request_margin");
    end
    if (apb_margin_min < 1.0e9) begin
      $display("FIGURE presetn_idle_margin %0.3f ns (%s)", apb_margin_min, apb_margin_case);
    end else begin
      fail("a figure was not measured", "presetn_idle_margin");
    end

    // Give the verdict
    total_rule_errors = tb_memory_pkg::total_rule_errors();
    if (total_rule_errors > 0) begin
      fail("memory test rules are broken at the memories' pins", $sformatf("%0d times", total_rule_errors));
    end
    foreach (findings[finding]) begin
      $display("reset_crossings: %0d times: %s", findings[finding], finding);
    end
    if (errors == 0) begin
      $display("reset_crossings: PASS, %0d cases, %0d transfers", cases, serial);
    end else begin
      $display("reset_crossings: FAIL, %0d errors in %0d cases", errors, cases);
      $error("reset crossings failed");
    end
    $finish;
  end

endmodule
