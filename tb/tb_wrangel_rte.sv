// Wrangel-RTE top-level testbench

module tb_wrangel_rte;

  localparam int COMMANDS = 8192;

  // Clocks that an ordered access stays clear of a boundary valid, the interface's 32 and a margin for the count
  // in whole clocks
  localparam int BOUNDARY_GUARD = 36;

  // Command opcodes of tests/cases/RUN/commands.hex
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_WAIT_CLOCKS = 8'h01;
  localparam logic [7:0] OP_WAIT_SAMPLE = 8'h02;
  localparam logic [7:0] OP_WRITE       = 8'h03;
  localparam logic [7:0] OP_READ        = 8'h04;
  localparam logic [7:0] OP_STREAM      = 8'h05;
  localparam logic [7:0] OP_EARLY       = 8'h06;
  localparam logic [7:0] OP_LATE        = 8'h07;
  localparam logic [7:0] OP_MUTE        = 8'h08;
  localparam logic [7:0] OP_TRIGGER     = 8'h09;
  localparam logic [7:0] OP_RESET       = 8'h0a;
  localparam logic [7:0] OP_SEGMENT     = 8'h0b;
  localparam logic [7:0] OP_FRAME       = 8'h0c;
  localparam logic [7:0] OP_COMPARE     = 8'h0d;
  localparam logic [7:0] OP_DRAIN       = 8'h0e;
  localparam logic [7:0] OP_PRINT       = 8'h0f;
  localparam logic [7:0] OP_MEASURE     = 8'h10;
  localparam logic [7:0] OP_RACE        = 8'h11;
  localparam logic [7:0] OP_WATCHDOG    = 8'h12;
  localparam logic [7:0] OP_STOP        = 8'h13;
  localparam logic [7:0] OP_HOLD        = 8'h14;
  localparam logic [7:0] OP_MBIST_START = 8'h15;
  localparam logic [7:0] OP_MBIST_POLL  = 8'h16;
  localparam logic [7:0] OP_MBIST_WAIT  = 8'h17;
  localparam logic [7:0] OP_MBIST_AT    = 8'h18;
  localparam logic [7:0] OP_FAULT       = 8'h19;
  localparam logic [7:0] OP_MBIST_CUT   = 8'h1a;
  localparam logic [7:0] OP_MBIST_HOLD  = 8'h1b;
  localparam logic [7:0] OP_ZERO        = 8'h1c;
  localparam logic [7:0] OP_MBIST_FRAME = 8'h1d;

  // Memory test registers and length
  localparam logic [15:0] MBIST_CTRL   = 16'h0200;
  localparam logic [15:0] MBIST_STATUS = 16'h0204;
  localparam int          MBIST_LENGTH = tb_memory_pkg::TEST_LENGTH;
  localparam int          MEMORIES     = 11;

  // Clocks after the end of a test by which DONE must have been read, before it by which a sample of a tested bank
  // must have been accepted to be surely lost, and after the start's write for the memories to show the start
  localparam int MBIST_DONE_LIMIT = 200;
  localparam int MBIST_LOST_MARGIN = 12;
  localparam int MBIST_RISE_LIMIT = 16;

  // Access flags
  localparam int F_ERROR  = 0;
  localparam int F_ANY    = 1;
  localparam int F_SAME   = 2;
  localparam int F_WINDOW = 3;
  localparam int F_RETRY  = 4;
  localparam int F_EITHER = 5;
  localparam int F_LAST   = 6;
  localparam int F_FIGURE = 7;
  localparam int F_WAIT   = 7;

  // Reset flags
  localparam int R_CLK    = 0;
  localparam int R_APB    = 1;
  localparam int R_PCLK   = 2;
  localparam int R_READ   = 3;
  localparam int R_READY  = 4;
  localparam int R_FIRST  = 5;

  // Ports of the design
  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        stream_valid;
  logic [11:0] stream_i;
  logic [11:0] stream_q;
  logic        stream_accept;
  logic        sweep_trigger;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        dac_frame;
  logic [7:0]  dac_mute;
  logic [47:0] dac_data;
  logic        dac_strobe;
  logic        scan_en;
  logic        scan_mode;
  logic [10:0] scan_in;
  logic [10:0] scan_out;

  // Bench state
  logic [127:0] commands [0:COMMANDS-1];
  string       test_name;
  real         clk_ns;
  real         pclk_ns;
  real         pclk_start_ns;
  int          seed;
  longint      cycle;
  int          frame_phase;
  bit          frames_on;
  longint      extra_start;
  logic [3:0]  extra_edges;
  longint      wait_offset;
  int          wait_reads;
  logic [3:0]  wait_values;
  int          errors;
  int          error_limit;
  bit          last_ok;
  logic [31:0] last_read;
  int          apb_count;
  longint      watchdog_us;
  real         watchdog_end_ns;

  // Memory test state
  longint      psel_edge;
  longint      ready_edge;
  logic [10:0] mbist_select;
  bit          mbist_started;
  int          mbist_tests [MEMORIES];
  int          mbist_aborts [MEMORIES];
  int          mbist_lost_sample;
  int          rule_errors_seen;

  wrangel_rte dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .stream_valid  (stream_valid),
    .stream_i      (stream_i),
    .stream_q      (stream_q),
    .sweep_trigger (sweep_trigger),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .dac_frame     (dac_frame),
    .dac_mute      (dac_mute),
    .dac_data      (dac_data),
    .dac_strobe    (dac_strobe),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tb_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  tb_stream_driver u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .stream_valid  (stream_valid),
    .stream_i      (stream_i),
    .stream_q      (stream_q),
    .stream_accept (stream_accept)
  );

  tb_dac_monitor u_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .dac_frame     (dac_frame),
    .dac_mute      (dac_mute),
    .dac_data      (dac_data),
    .dac_strobe    (dac_strobe),
    .stream_valid  (stream_valid),
    .stream_accept (stream_accept)
  );

  // Clocks
  initial begin
    clk_ns = 7.518;
    if ($value$plusargs("period_ns=%f", clk_ns)) begin
      $display("tb: clk period %0.3f ns", clk_ns);
    end
    clk = 1'b0;
    forever begin
      #(clk_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    pclk_ns = 20.0;
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    pclk_start_ns = 1.3 + (seed * 7.31) - $floor(seed * 7.31 / pclk_ns) * pclk_ns;
    pclk = 1'b0;
    #(pclk_start_ns * 1ns);
    forever begin
      #(pclk_ns / 2.0 * 1ns);
      pclk = ~pclk;
    end
  end

  initial begin
    cycle = 0;
  end

  // Power up with both resets falling before the first clock edge
  // A reset that is low from time zero has no falling edge, so the simulator would leave the random start state of
  // the asynchronously reset registers, the reset synchronizers' among them, in place until a clock edge.
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    #(100ps);
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Tell the memory models when rst_n is low
  always @(rst_n) begin
    tb_memory_pkg::in_reset = rst_n !== 1'b1;
  end

  // Drive dac_frame on every fourth edge at the chosen phase, with extra pulses after one of them
  always @(posedge clk) begin
    logic extra;
    extra = cycle > extra_start && cycle < extra_start + 4 && extra_edges[cycle - extra_start];
    dac_frame <= (frames_on && (((cycle + 1 + frame_phase) % 4) == 0)) || extra;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("tb: ERROR %s (t=%0.3f ns)", message, $realtime / 1ns);
    if (errors >= error_limit) begin
      $display("BENCH FAIL");
      $error("%s", message);
    end
  endtask

  function automatic string label(input logic [95:0] text);
    string result = "";
    for (int k = 11; k >= 0; k--) begin
      if (text[8*k +: 8] != 8'h00) begin
        result = {result, string'(text[8*k +: 8])};
      end
    end
    return result;
  endfunction

  // Clocks to the next update boundary valid and since the last one
  task automatic boundary_distance(output longint until_next, output longint since_last);
    longint accepted;
    longint last_index;
    longint next_boundary;
    longint last_boundary;
    accepted = u_stream.accepted;
    last_index = accepted - 1;
    next_boundary = ((accepted + 63) / 64) * 64;
    last_boundary = (last_index / 64) * 64;
    until_next = u_stream.last_accept + 4 * (next_boundary - last_index) - cycle;
    since_last = cycle - (u_stream.last_accept - 4 * (last_index - last_boundary));
  endtask

  task automatic check_window(input string what);
    longint until_next;
    longint since_last;
    if (!u_stream.running() || u_stream.accepted == 0) begin
      return;
    end
    boundary_distance(until_next, since_last);
    if (until_next <= BOUNDARY_GUARD || since_last <= BOUNDARY_GUARD) begin
      fail($sformatf("bench timing: %s ends %0d clocks before a boundary, %0d after one", what, until_next,
                     since_last));
    end
  endtask

  // One APB transfer through the master
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output logic aborted);
    u_apb.post(write, address, data);

    // Wait on the counters rather than on busy(), which Verilator cannot compile with split output
    wait (u_apb.request_count == u_apb.done_count);
    read_data = u_apb.response_data;
    error = u_apb.response_error;
    aborted = u_apb.response_aborted;
    apb_count = apb_count + 1;
  endtask

  task automatic apb_write(input logic [7:0] flags, input logic [15:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    logic aborted;
    int tries;
    tries = 0;
    do begin
      access(1'b1, address, data, read_data, error, aborted);
      tries = tries + 1;
    end while (flags[F_RETRY] && error && tries < 4);
    last_ok = !error && !aborted;
    if (aborted) begin
      fail($sformatf("write of 0x%08h to 0x%04h was aborted", data, address));
    end else if (flags[F_ANY] && error) begin
      $display("tb: write 0x%04h ends with pslverr", address);
    end else if (flags[F_ANY]) begin
      $display("tb: write 0x%04h ends normally", address);
    end else if (error != flags[F_ERROR]) begin
      fail($sformatf("write of 0x%08h to 0x%04h: pslverr %0d, expected %0d", data, address, error, flags[F_ERROR]));
    end
    if (flags[F_WINDOW]) begin
      check_window($sformatf("write to 0x%04h", address));
    end
  endtask

  task automatic apb_read(input logic [7:0] flags, input logic [15:0] address, input logic [31:0] want,
                          input logic [31:0] mask, input logic [31:0] other);
    logic [31:0] read_data;
    logic error;
    logic aborted;
    int tries;
    logic [31:0] first_choice;
    tries = 0;
    do begin
      access(1'b0, address, 32'h0, read_data, error, aborted);
      tries = tries + 1;
    end while (flags[F_RETRY] && error && tries < 4);
    first_choice = want;
    if (flags[F_LAST] && !last_ok) begin
      first_choice = other;
    end
    if (flags[F_SAME]) begin
      first_choice = last_read;
    end
    if (aborted) begin
      fail($sformatf("read of 0x%04h was aborted", address));
    end else if (error != flags[F_ERROR] && !flags[F_ANY]) begin
      fail($sformatf("read of 0x%04h: pslverr %0d, expected %0d", address, error, flags[F_ERROR]));
    end else if (flags[F_ANY] && mask == 0 && error) begin
      $display("tb: read 0x%04h ends with pslverr", address);
    end else if (flags[F_ANY] && mask == 0) begin
      $display("tb: read 0x%04h ends normally", address);
    end else if (error) begin
      if (read_data !== 32'h0) begin
        fail($sformatf("read of 0x%04h ends with pslverr and data 0x%08h, expected 0", address, read_data));
      end
    end else if ((read_data & mask) !== (first_choice & mask)
                 && !(flags[F_EITHER] && (read_data & mask) === (other & mask))) begin
      if (flags[F_EITHER]) begin
        fail($sformatf("read of 0x%04h gives 0x%08h, expected 0x%08h or 0x%08h (mask 0x%08h)", address, read_data,
                       want, other, mask));
      end else begin
        fail($sformatf("read of 0x%04h gives 0x%08h, expected 0x%08h (mask 0x%08h)", address, read_data,
                       first_choice, mask));
      end
    end
    if (flags[F_WAIT] && !error && !aborted) begin
      frame_wait(read_data[1:0]);
    end
    last_read = read_data;
  endtask

  // Hold FRAME_WAIT against the latency of the last set sent. The pipeline is fixed, so the two differ by the
  // same number of clocks at every frame phase.
  task automatic frame_wait(input logic [1:0] value);
    longint offset;
    offset = u_monitor.last_latency - value;
    $display("tb: FRAME_WAIT %0d, last set sent %0d clocks after its sample", value, u_monitor.last_latency);
    if (u_monitor.latency_sets == 0) begin
      fail("FRAME_WAIT read before any set was sent");
    end else if (wait_reads > 0 && offset != wait_offset) begin
      fail($sformatf("FRAME_WAIT %0d at latency %0d, expected %0d", value, u_monitor.last_latency,
                     u_monitor.last_latency - wait_offset));
    end
    wait_offset = offset;
    wait_reads = wait_reads + 1;
    wait_values[value] = 1'b1;
  endtask

  // Assert resets for a length after a reference edge
  task automatic reset_pulse(input logic [7:0] flags, input longint length_ps, input longint offset_ps);
    if (flags[R_PCLK]) begin
      @(posedge pclk);
    end else begin
      @(posedge clk);
    end
    #(offset_ps * 1ps);
    assert_resets(flags);
    if (flags[R_FIRST]) begin
      u_stream.release_edge();
    end
    #(length_ps * 1ps);
    release_resets(flags);
  endtask

  task automatic assert_resets(input logic [7:0] flags);
    if (flags[R_CLK]) begin
      rst_n = 1'b0;
    end
    if (flags[R_APB]) begin
      presetn = 1'b0;
    end
  endtask

  task automatic release_resets(input logic [7:0] flags);
    if (flags[R_CLK]) begin
      rst_n = 1'b1;
    end
    if (flags[R_APB]) begin
      presetn = 1'b1;
    end
  endtask

  // Start an access and cut it with resets at an offset from its setup phase or from its ready
  task automatic race(input logic [7:0] flags, input logic [15:0] address, input logic [31:0] data,
                      input longint offset_ps, input longint length_ps);
    string outcome;
    string which;
    string kind;
    u_apb.post(!flags[R_READ], address, data);
    if (flags[R_READY]) begin
      @(posedge apb_pready);
    end else begin
      @(posedge apb_psel);
    end
    #(offset_ps * 1ps);
    assert_resets(flags);
    #(length_ps * 1ps);
    release_resets(flags);
    if (u_apb.busy()) begin
      fail($sformatf("access to 0x%04h is still waiting after the reset", address));
    end
    wait (u_apb.request_count == u_apb.done_count);
    last_ok = !u_apb.response_error && !u_apb.response_aborted;
    if (u_apb.response_aborted) begin
      outcome = "aborted";
    end else if (u_apb.response_error) begin
      outcome = "pslverr";
    end else begin
      outcome = "done";
    end
    which = "presetn";
    if (flags[R_CLK] && flags[R_APB]) begin
      which = "both resets";
    end else if (flags[R_CLK]) begin
      which = "rst_n";
    end
    kind = flags[R_READ] ? "read of" : "write to";
    $display("tb: race %s at +%0d ps from %s on %s 0x%04h: %s", which, offset_ps,
             flags[R_READY] ? string'("apb_pready") : string'("apb_psel"), kind, address, outcome);
    if (u_apb.response_aborted && !flags[R_APB]) begin
      fail("the transfer was dropped without presetn");
    end
  endtask

  task automatic finish_run(input logic [7:0] flags);
    int total;
    check_rules("the end of the run");
    total = errors + u_monitor.errors + u_apb.errors + tb_memory_pkg::total_rule_errors();
    $display("tb: %0d sets compared, %0d APB transfers, latency %0d to %0d clocks", u_monitor.total_sets, apb_count,
             u_monitor.latency_min, u_monitor.latency_max);
    if (u_monitor.sets_dropped > 0 || u_monitor.early_frames > 0) begin
      $display("tb: %0d sets skipped by newer ones, %0d early dac_frame pulses", u_monitor.sets_dropped,
               u_monitor.early_frames);
    end
    if (wait_reads >= 4 && wait_values != 4'hf) begin
      fail($sformatf("FRAME_WAIT read %0d times over the four phases, values seen %b", wait_reads, wait_values));
    end
    if (flags[F_FIGURE]) begin
      $display("FIGURE latency_cycles %0d", u_monitor.latency_max);
      if (u_monitor.measure_end > u_monitor.measure_start) begin
        $display("FIGURE samples_per_clock %0.3f", 2.0 * u_monitor.measure_beats
                 / real'(u_monitor.measure_end - u_monitor.measure_start));
      end else begin
        fail("no throughput window");
      end
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Note the clock of each transfer's setup phase and ready. The clk edge that takes an access lies after the
  // first and no later than the second.
  always @(posedge apb_psel) begin
    psel_edge = cycle;
  end

  always @(posedge apb_pready) begin
    ready_edge = cycle;
  end

  // Fail on a broken rule of the memory test that a memory model has seen since the last look
  task automatic check_rules(input string when);
    int total;
    total = tb_memory_pkg::total_rule_errors();
    if (total != rule_errors_seen) begin
      rule_errors_seen = total;
      fail($sformatf("the memory models saw %0d broken rules of the memory test by %s", total, when));
    end
  endtask

  // Start edge of the last test, and its DONE edge by the schedule
  function automatic longint start_edge();
    return u_monitor.test_start;
  endfunction

  function automatic longint done_edge();
    return u_monitor.test_start + MBIST_LENGTH;
  endfunction

  // Start a memory test, or check that a start is refused. The memories see BIST_EN high at the fourth edge after
  // the start edge, which must lie inside the write.
  task automatic mbist_start(input logic [7:0] flags, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    logic aborted;
    int tests [MEMORIES];
    int aborts [MEMORIES];
    for (int m = 0; m < MEMORIES; m++) begin
      tests[m] = tb_memory_pkg::tests[m];
      aborts[m] = tb_memory_pkg::aborts[m];
    end
    if (!flags[F_ERROR]) begin
      u_monitor.test_posted(cycle + 1);
    end
    access(1'b1, MBIST_CTRL, data, read_data, error, aborted);
    if (aborted) begin
      fail($sformatf("start of a memory test with 0x%08h was aborted", data));
    end else if (flags[F_ERROR]) begin
      if (!error) begin
        fail($sformatf("start of a memory test with 0x%08h ends without pslverr", data));
      end else begin
        $display("tb: start with 0x%08h refused", data);
      end
    end else if (error) begin
      fail($sformatf("start of a memory test with 0x%08h ends with pslverr", data));
    end else begin
      mbist_select = data[10:0];
      mbist_started = 1'b1;
      mbist_lost_sample = -1;
      mbist_tests = tests;
      mbist_aborts = aborts;
      repeat (MBIST_RISE_LIMIT) begin
        if (!u_monitor.test_known) begin
          @(posedge clk);
        end
      end
      if (!u_monitor.test_known) begin
        fail("no memory saw BIST_EN rise after the start");
      end else if (start_edge() <= psel_edge || start_edge() > ready_edge) begin
        fail($sformatf("BIST_EN rose at clock %0d, four after a start edge outside the write (clock %0d to %0d)",
                       start_edge() + tb_memory_pkg::RISE_EDGE, psel_edge + 1, ready_edge));
      end else begin
        for (int m = 0; m < MEMORIES; m++) begin
          if (mbist_select[m] && tb_memory_pkg::rise_ns[m] != tb_memory_pkg::last_rise_ns) begin
            fail($sformatf("BIST_EN of memory %0d rose at %0.3f ns, not with the others at %0.3f ns", m,
                           tb_memory_pkg::rise_ns[m], tb_memory_pkg::last_rise_ns));
          end
        end
        $display("tb: memory test of 0x%03h started by the edge of clock %0d, inside the write's clocks %0d to %0d",
                 mbist_select, start_edge(), psel_edge + 1, ready_edge);
      end
    end
  endtask

  // Read MBIST_STATUS and check it against the DONE edge. A read takes the register at an edge inside its transfer,
  // and sees DONE from the edge after the one that sets it.
  task automatic mbist_poll(output logic [31:0] status, output bit done);
    logic error;
    logic aborted;
    longint sample_lo;
    longint sample_hi;
    access(1'b0, MBIST_STATUS, 32'h0, status, error, aborted);
    sample_lo = psel_edge + 1;
    sample_hi = ready_edge;
    done = 1'b0;
    if (error || aborted) begin
      fail("read of MBIST_STATUS ends with pslverr");
    end else if ((status & ~32'h07FF_0003) != 0) begin
      fail($sformatf("MBIST_STATUS 0x%08h has bits outside BUSY, DONE and FAIL", status));
    end else if (status[1:0] == 2'b01) begin
      if (sample_lo > done_edge()) begin
        fail($sformatf("MBIST_STATUS reads BUSY at clock %0d to %0d, after DONE (clock %0d)", sample_lo,
                       sample_hi, done_edge()));
      end
    end else if (status[1:0] == 2'b10) begin
      done = 1'b1;
      if (sample_hi <= done_edge()) begin
        fail($sformatf("MBIST_STATUS reads DONE at clock %0d to %0d, not after DONE (clock %0d)", sample_lo,
                       sample_hi, done_edge()));
      end
    end else begin
      fail($sformatf("MBIST_STATUS reads 0x%08h during a test, not BUSY or DONE alone", status));
    end
  endtask

  // Check the FAIL bits read while a test runs
  task automatic mbist_busy(input logic [10:0] must, input logic [10:0] may);
    logic [31:0] status;
    bit done;
    mbist_poll(status, done);
    if (done) begin
      fail("MBIST_STATUS reads DONE where the test must still run");
    end else if ((status[26:16] & must) != must || (status[26:16] & ~(must | may)) != 0) begin
      fail($sformatf("MBIST_STATUS FAIL is 0x%03h while the test runs, expected 0x%03h (0x%03h may be set)",
                     status[26:16], must, may));
    end else begin
      $display("tb: memory test busy at clock %0d, FAIL 0x%03h", cycle, status[26:16]);
    end
  endtask

  // Poll MBIST_STATUS until DONE, then check the result and the memories
  task automatic mbist_wait(input longint from, input logic [10:0] failing);
    logic [31:0] status;
    bit done;
    longint busy_after;
    longint done_by;
    longint limit;
    if (!mbist_started) begin
      fail("no memory test to wait for");
      return;
    end
    while (cycle + 1 < start_edge() + from) begin
      @(posedge clk);
    end
    busy_after = -1;
    limit = done_edge() + MBIST_DONE_LIMIT;
    do begin
      mbist_poll(status, done);
      if (!done) begin
        busy_after = psel_edge + 1;
        if ((status[26:16] & ~failing) != 0) begin
          fail($sformatf("MBIST_STATUS FAIL is 0x%03h while the test runs, expected within 0x%03h",
                         status[26:16], failing));
        end
      end
    end while (!done && cycle < limit);
    if (!done) begin
      fail($sformatf("no DONE by clock %0d", cycle));
      return;
    end
    done_by = ready_edge;
    if (status[26:16] != failing) begin
      fail($sformatf("MBIST_STATUS FAIL is 0x%03h at DONE, expected 0x%03h", status[26:16], failing));
    end
    if (busy_after >= 0) begin
      $display("tb: DONE read %0d to %0d clocks after the start edge, FAIL 0x%03h", busy_after - start_edge(),
               done_by - start_edge(), status[26:16]);
    end else begin
      $display("tb: DONE read at most %0d clocks after the start edge, FAIL 0x%03h", done_by - start_edge(),
               status[26:16]);
    end

    // Check that a tested bank's samples before DONE were accepted while the test surely ran
    if (mbist_lost_sample >= 0
        && u_monitor.accept_cycle[mbist_lost_sample] + 1 > done_edge() - MBIST_LOST_MARGIN) begin
      fail($sformatf("bench timing: sample %0d of a tested bank was accepted at clock %0d, too near DONE",
                     mbist_lost_sample, u_monitor.accept_cycle[mbist_lost_sample] + 1));
    end
    mbist_memories(1'b0, failing);
    mbist_started = 1'b0;
  endtask

  // Check what each memory model saw of the test: a whole test in every selected memory, or one cut by rst_n, and
  // nothing in the others. A memory that passed must hold zero in every word at the end of the test.
  task automatic mbist_memories(input bit cut, input logic [10:0] failing);
    int tests;
    int aborts;
    for (int m = 0; m < MEMORIES; m++) begin
      tests = tb_memory_pkg::tests[m] - mbist_tests[m];
      aborts = tb_memory_pkg::aborts[m] - mbist_aborts[m];
      if (!mbist_select[m] && (tests != 0 || aborts != 0)) begin
        fail($sformatf("memory %0d was not selected but saw %0d tests and %0d cut ones", m, tests, aborts));
      end else if (mbist_select[m] && !cut && (tests != 1 || aborts != 0)) begin
        fail($sformatf("memory %0d saw %0d whole tests and %0d cut ones, expected one whole test", m, tests,
                       aborts));
      end else if (mbist_select[m] && cut && (tests != 0 || aborts != 1)) begin
        fail($sformatf("memory %0d saw %0d whole tests and %0d cut ones, expected one cut by rst_n", m, tests,
                       aborts));
      end else if (mbist_select[m] && !cut && !failing[m] && tb_memory_pkg::end_nonzero[m] != 0) begin
        fail($sformatf("memory %0d passed but held %0d words that are not zero at the end of the test", m,
                       tb_memory_pkg::end_nonzero[m]));
      end
    end
    check_rules(cut ? "the cut test" : "DONE");
    for (int m = 0; m < MEMORIES; m++) begin
      mbist_tests[m] = tb_memory_pkg::tests[m];
      mbist_aborts[m] = tb_memory_pkg::aborts[m];
    end
  endtask

  // Check that the memories of a mask hold zero in every word now
  task automatic memories_zero(input logic [10:0] mask);
    int request;
    tb_memory_pkg::census_request = tb_memory_pkg::census_request + 1;
    request = tb_memory_pkg::census_request;
    repeat (3) @(posedge clk);
    for (int m = 0; m < MEMORIES; m++) begin
      if (tb_memory_pkg::census_answer[m] != request) begin
        fail($sformatf("memory %0d did not answer the census", m));
      end else if (mask[m] && tb_memory_pkg::nonzero_words[m] != 0) begin
        fail($sformatf("memory %0d holds %0d words that are not zero", m, tb_memory_pkg::nonzero_words[m]));
      end
    end
    $display("tb: memories 0x%03h hold zero", mask);
  endtask

  // Set a fault of one memory model for the tests that follow
  task automatic set_fault(input int kind, input int memory, input logic [31:0] bits, input logic [31:0] where);
    tb_memory_pkg::fault_kind = kind;
    tb_memory_pkg::fault_memory = memory;
    tb_memory_pkg::fault_bit = bits[7:0];
    tb_memory_pkg::fault_other = bits[15:8];
    tb_memory_pkg::fault_value = bits[16];
    tb_memory_pkg::fault_address = where[7:0];
    tb_memory_pkg::fault_victim = where[15:8];
    if (kind == tb_memory_pkg::FAULT_NONE) begin
      $display("tb: no fault");
    end else begin
      $display("tb: fault %0d in memory %0d, bits %0d and %0d, value %0d, addresses %0d and %0d", kind, memory,
               bits[7:0], bits[15:8], bits[16], where[7:0], where[15:8]);
    end
  endtask

  // Check that a transfer that ends without an error returns known read data
  // A register read past the end of its array gives x in a four-state simulation. The sign-off command keeps the
  // bench out of the design, so such a read is caught here, at the port.
  known_read_data: assert property (@(posedge pclk) apb_pready && !apb_pslverr |-> !$isunknown(apb_prdata))
    else $error("apb_prdata 0x%08h unknown at the end of a transfer to 0x%04h", $sampled(apb_prdata),
                $sampled(apb_paddr));

  // Watchdog, counted from the command that sets it
  initial begin
    watchdog_us = 1000;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    watchdog_end_ns = watchdog_us * 1000.0;
    while ($realtime / 1ns < watchdog_end_ns) begin
      #(1us);
    end
    fail($sformatf("watchdog after %0d us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  // Command interpreter
  initial begin : interpreter
    logic [127:0] word;
    logic [7:0] op;
    logic [7:0] flags;
    logic [15:0] address;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    int pc;
    int file;
    bit running;
    longint deadline;
    string test_list;
    string names [$];

    errors = 0;
    error_limit = 1;
    void'($value$plusargs("errors=%d", error_limit));
    last_ok = 1'b0;
    last_read = '0;
    apb_count = 0;
    frame_phase = 0;
    frames_on = 1'b0;
    extra_start = -8;
    extra_edges = '0;
    wait_offset = 0;
    wait_reads = 0;
    wait_values = '0;
    sweep_trigger = 1'b0;
    dac_mute = '0;
    dac_frame = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    mbist_select = '0;
    mbist_started = 1'b0;
    mbist_lost_sample = -1;
    rule_errors_seen = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      mbist_tests[m] = 0;
      mbist_aborts[m] = 0;
    end

    // Run the cases that +test lists, separated by commas, one after another
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    names.delete();
    test_name = "";
    for (int k = 0; k <= test_list.len(); k++) begin
      if (k == test_list.len() || test_list[k] == ",") begin
        names.push_back(test_name);
        test_name = "";
      end else begin
        test_name = {test_name, string'(test_list[k])};
      end
    end

    foreach (names[index]) begin
      test_name = names[index];
      file = $fopen({"tests/cases/", test_name, "/commands.hex"}, "r");
      if (file == 0) begin
        fail({"no command file for test ", test_name});
        $finish;
      end
      $fclose(file);
      for (int k = 0; k < COMMANDS; k++) begin
        commands[k] = '0;
      end
      $readmemh({"tests/cases/", test_name, "/commands.hex"}, commands);
      u_stream.load(test_name);
      u_monitor.load(test_name);
      $display("tb: test %s, seed %0d, pclk starts at %0.3f ns", test_name, seed, pclk_start_ns);

      pc = 0;
      running = 1'b1;
      while (running) begin
        word = commands[pc];
        pc = pc + 1;
        op = word[127:120];
        flags = word[119:112];
        address = word[111:96];
        x = word[95:64];
        y = word[63:32];
        z = word[31:0];
        case (op)
          OP_END: begin
            running = 1'b0;
            if (index == names.size() - 1) begin
              finish_run(flags);
            end else begin
              $display("tb: test %s done", test_name);
            end
          end
          OP_WAIT_CLOCKS: begin
            repeat (x) @(posedge clk);
          end
          OP_WAIT_SAMPLE: begin
            while (u_stream.accepted < x) begin
              @(posedge clk);
            end
          end
          OP_WRITE: begin
            apb_write(flags, address, x);
          end
          OP_READ: begin
            apb_read(flags, address, x, y, z);
          end
          OP_STREAM: begin
            @(posedge clk);
            u_stream.run(x, y, int'(z) - 1);
          end
          OP_STOP: begin
            @(posedge clk);
            u_stream.stop();
          end
          OP_EARLY: begin
            u_stream.early(x);
          end
          OP_LATE: begin
            u_stream.late(x);
          end
          OP_MUTE: begin
            @(posedge clk);
            while (flags[0] && ((cycle + 1 + frame_phase - y) % 4) != 0) begin
              @(posedge clk);
            end
            dac_mute <= x[7:0];
          end
          OP_TRIGGER: begin
            @(posedge clk);
            if (flags[F_WINDOW]) begin
              check_window("sweep_trigger");
            end
            sweep_trigger <= 1'b1;
            repeat (x) @(posedge clk);
            sweep_trigger <= 1'b0;
          end
          OP_RESET: begin
            reset_pulse(flags, x, y);
          end
          OP_SEGMENT: begin
            u_stream.segment(z);
            u_monitor.segment(x, y);
          end
          // Change the frames after this edge's drive. A pause of n clocks then removes n + 1 drives.
          OP_FRAME: begin
            @(posedge clk);
            if (flags[1]) begin
              for (int k = 1; k <= 4; k++) begin
                if (((cycle + k + 1 + frame_phase) % 4) == 0) begin
                  extra_start <= cycle + k;
                end
              end
              extra_edges <= x[3:0];
            end else begin
              frame_phase <= x;
              frames_on <= !flags[0];
            end
          end
          OP_COMPARE: begin
            u_monitor.enable_compare(x[0], x[1]);
          end
          OP_DRAIN: begin
            deadline = cycle + x;
            while ((u_stream.running() || u_monitor.sets_seen < u_monitor.accepted) && cycle < deadline) begin
              @(posedge clk);
            end
            if (u_monitor.sets_seen < u_monitor.accepted) begin
              fail($sformatf("only %0d sets sent for %0d samples", u_monitor.sets_seen, u_monitor.accepted));
            end else if (y[0] && !u_monitor.drained()) begin
              fail($sformatf("only %0d of %0d sets sent", u_monitor.sets_seen, u_monitor.set_count));
            end
            $display("tb: %0d of %0d sets sent, latency %0d to %0d clocks", u_monitor.segment_sets, u_monitor.sets_seen,
                     u_monitor.segment_latency_min, u_monitor.segment_latency_max);
            if (y[1] && u_monitor.segment_latency_min != u_monitor.segment_latency_max) begin
              fail("latency varies in a steady stream");
            end
          end
          OP_PRINT: begin
            $display("tb: %s (sample %0d, t=%0.1f ns)", label({x, y, z}), u_stream.accepted, $realtime / 1ns);
          end
          OP_MEASURE: begin
            u_monitor.measure(x[0]);
          end
          OP_RACE: begin
            race(flags, address, x, y, z);
          end
          OP_HOLD: begin
            if (x[0]) begin
              assert_resets(flags);
            end else begin
              release_resets(flags);
            end
          end
          OP_WATCHDOG: begin
            watchdog_us = x;
            watchdog_end_ns = $realtime / 1ns + x * 1000.0;
          end
          OP_MBIST_START: begin
            mbist_start(flags, x);
          end
          OP_MBIST_POLL: begin
            mbist_busy(x[10:0], y[10:0]);
          end
          OP_MBIST_WAIT: begin
            mbist_wait(x, y[10:0]);
          end
          OP_MBIST_AT: begin
            deadline = start_edge() + x;
            if (cycle + 1 > deadline) begin
              fail($sformatf("bench timing: clock %0d of the test has passed (now %0d)", deadline, cycle + 1));
            end
            while (cycle + 1 < deadline) begin
              @(posedge clk);
            end
          end
          OP_FAULT: begin
            set_fault(address, x, y, z);
          end
          OP_MBIST_CUT: begin
            mbist_memories(1'b1, '0);
            mbist_started = 1'b0;
          end
          OP_ZERO: begin
            memories_zero(x[10:0]);
          end
          OP_MBIST_HOLD: begin
            u_stream.hold(x, done_edge() + longint'($signed(y)));
            if (!flags[1]) begin
              mbist_lost_sample = z;
            end
          end
          // Stop the frames for a few clocks and start them again so that one starts at the given edge from DONE.
          // Frames start on the edge after dac_frame is driven high.
          OP_MBIST_FRAME: begin
            @(posedge clk);
            frames_on <= 1'b0;
            repeat (6) @(posedge clk);
            frame_phase <= ((1 - (done_edge() + longint'($signed(x)))) % 4 + 4) % 4;
            frames_on <= 1'b1;
          end
          default: begin
            fail($sformatf("unknown command 0x%02h at %0d", op, pc - 1));
            running = 1'b0;
            $finish;
          end
        endcase
      end
    end
  end

endmodule
