// DAC frame monitor and output checker

module tb_dac_monitor #(
  parameter int SETS = 16384,
  parameter int SAMPLES = 16384
) (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        dac_frame,
  input  logic [7:0]  dac_mute,
  input  logic [47:0] dac_data,
  input  logic        dac_strobe,
  input  logic        stream_valid,
  input  logic        stream_accept
);

  localparam int IN_FLIGHT = 10;

  // Elements on the low and high halves of each beat
  localparam int BEAT_LOW [4] = '{0, 4, 1, 5};
  localparam int BEAT_HIGH [4] = '{2, 6, 3, 7};

  logic [191:0] expected [0:SETS-1];
  longint       accept_cycle [0:SAMPLES-1];

  // Segment state
  bit           armed = 1'b0;
  bit           compare = 1'b1;
  bit           newest = 1'b0;
  int           set_base = 0;
  int           set_count = 0;
  int           sets_seen = 0;
  int           segment_sets = 0;
  int           accepted = 0;
  bit           in_reset = 1'b1;

  // Frame state
  int           frame_age = 1000;
  bit           frame_start = 1'b0;
  int           early_frames = 0;
  bit   [5:0]   frame_history = '0;
  int           mute_count [8];
  logic [7:0]   mute_now = '0;
  longint       start_edge = 0;
  longint       frame_edge = 0;
  logic [7:0]   frame_own = '0;
  logic [7:0]   frame_mute = '0;
  logic [7:0]   frame_maybe = '0;
  bit           frame_strobe = 1'b0;
  bit           frame_open = 1'b0;
  logic [191:0] frame_data = '0;

  // Figures
  longint       last_latency = 0;
  longint       latency_ref = 0;
  int           sets_dropped = 0;
  longint       latency_max = 0;
  longint       latency_min = 0;
  int           latency_sets = 0;
  longint       segment_latency_min = 0;
  longint       segment_latency_max = 0;
  bit           measure_armed = 1'b0;
  bit           measuring = 1'b0;
  bit           measure_stop = 1'b0;
  longint       measure_start = 0;
  longint       measure_end = 0;
  longint       measure_beats = 0;
  int           total_sets = 0;
  int           errors = 0;
  int           error_limit = 1;

  // Memory test: the write that starts it, then its start edge from the memories and DONE by the schedule
  bit           test_pending = 1'b0;
  longint       pending_edge = 0;
  int           rises_before = 0;
  bit           test_known = 1'b0;
  longint       test_start = 0;
  longint       test_done = 0;
  bit           tail_reported = 1'b1;
  real          last_edge_ns = 0.0;

  initial begin
    for (int k = 0; k < SAMPLES; k++) begin
      accept_cycle[k] = 0;
    end
    for (int e = 0; e < 8; e++) begin
      mute_count[e] = 0;
    end
    if (!$value$plusargs("errors=%d", error_limit)) begin
      error_limit = 1;
    end
  end

  // Take the expected sets of a test
  task automatic load(input string test_name);
    for (int k = 0; k < SETS; k++) begin
      expected[k] = '0;
    end
    $readmemh({"tests/cases/", test_name, "/expected.hex"}, expected);
  endtask

  // A start of a memory test is written from this edge on
  task automatic test_posted(input longint from_edge);
    test_pending = 1'b1;
    pending_edge = from_edge;
    rises_before = tb_memory_pkg::rises;
  endtask

  // Mutes of the set in the open frame, as sure and as maybe. A test mutes every beat launched from the second edge
  // after its start, and every frame that starts after it up to DONE. Before the memories show the start edge, a
  // beat or frame after the start's write began may be muted.
  task automatic test_masks();
    longint launch;
    logic [7:0] beat_elements;
    frame_mute = frame_own;
    frame_maybe = '0;
    if (test_known && frame_edge > test_start && frame_edge <= test_done) begin
      frame_mute = 8'hFF;
    end else if (test_pending && frame_edge >= pending_edge) begin
      frame_maybe = 8'hFF;
    end
    for (int b = 0; b < 4; b++) begin
      launch = frame_edge + 1 + b;
      beat_elements = (8'h01 << BEAT_LOW[b]) | (8'h01 << BEAT_HIGH[b]);
      if (test_known && launch >= test_start + 2 && launch <= test_done) begin
        frame_mute = frame_mute | beat_elements;
      end else if (test_pending && launch >= pending_edge + 2) begin
        frame_maybe = frame_maybe | beat_elements;
      end
    end
    frame_maybe = frame_maybe & ~frame_mute;
  endtask

  task automatic fail(input string message);
    errors = errors + 1;
    $display("tb: ERROR %s (t=%0.3f ns, clock %0d)", message, $realtime / 1ns, cycle);
    if (errors >= error_limit) begin
      $display("BENCH FAIL");
      $error("%s", message);
    end
  endtask

  // Take the expected sets of the segment that follows a reset
  task automatic segment(input int base, input int count);
    set_base = base;
    set_count = count;
    sets_seen = 0;
    segment_sets = 0;
    armed = 1'b1;
    segment_latency_min = 0;
    segment_latency_max = 0;
  endtask

  // Newest mode lets frames skip sets, and takes the latency so far as the reference
  task automatic enable_compare(input bit on, input bit skip);
    compare = on;
    if (skip && !newest) begin
      if (latency_sets == 0) begin
        fail("no set sent before the newest-set check");
      end
      latency_ref = last_latency;
      $display("tb: frames carry the newest set from here, reference latency %0d clocks", latency_ref);
    end
    newest = skip;
  endtask

  task automatic measure(input bit start);
    if (start) begin
      measure_armed = 1'b1;
    end else begin
      measure_stop = 1'b1;
    end
  endtask

  function automatic bit drained();
    return sets_seen >= set_count;
  endfunction

  function automatic string element_list(input logic [191:0] got, input logic [191:0] want);
    string text = "";
    for (int e = 0; e < 8; e++) begin
      if (got[24*e +: 24] !== want[24*e +: 24]) begin
        text = {text, $sformatf(" e%0d got (%0d,%0d) want (%0d,%0d)", e,
                                $signed(got[24*e +: 12]), $signed(got[24*e+12 +: 12]),
                                $signed(want[24*e +: 12]), $signed(want[24*e+12 +: 12]))};
      end
    end
    return text;
  endfunction

  // Newest set whose sample was accepted at least the reference latency before the last beat
  function automatic int newest_ready(input longint launch);
    int index;
    index = accepted - 1;
    while (index >= 0 && accept_cycle[index] > launch - latency_ref) begin
      index = index - 1;
    end
    return index;
  endfunction

  // Set with the elements of a mask at zero
  function automatic logic [191:0] masked(input logic [191:0] set, input logic [7:0] mute);
    for (int e = 0; e < 8; e++) begin
      if (mute[e]) begin
        set[24*e +: 24] = '0;
      end
    end
    return set;
  endfunction

  // Expected set with the elements muted in this frame at zero
  function automatic logic [191:0] masked_set(input int index);
    return masked(expected[set_base + index], frame_mute);
  endfunction

  // Whether a frame matches a set once the elements that a test may have muted are taken as zero
  function automatic bit maybe_muted(input logic [191:0] want);
    for (int e = 0; e < 8; e++) begin
      if (frame_data[24*e +: 24] !== want[24*e +: 24] && !(frame_maybe[e] && frame_data[24*e +: 24] === '0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Find the set that a wrong frame carries instead
  function automatic int carried_set(input int first);
    for (int k = first; k < accepted && k < set_count; k++) begin
      if (frame_data === masked_set(k)) begin
        return k;
      end
    end
    return -1;
  endfunction

  task automatic check_newest(input longint launch);
    int ready;
    int first;
    ready = newest_ready(launch);
    if (!frame_strobe) begin
      if (ready >= sets_seen) begin
        fail($sformatf("frame without a set while set %0d is ready", ready));
      end
      return;
    end
    if (ready < sets_seen) begin
      fail($sformatf("frame carries a set, but none after set %0d is ready", sets_seen - 1));
      return;
    end
    first = sets_seen;
    sets_dropped = sets_dropped + ready - sets_seen;
    sets_seen = ready;
    if (ready < set_count && frame_data !== masked_set(ready) && carried_set(first) >= 0) begin
      fail($sformatf("frame carries set %0d, but set %0d is the newest ready", carried_set(first), ready));
      return;
    end
    check_set(launch);
  endtask

  // Close the segment when rst_n cuts it
  task automatic close_segment();
    if (armed && compare && sets_seen + IN_FLIGHT < accepted) begin
      fail($sformatf("only %0d sets were sent for %0d samples before rst_n", sets_seen, accepted));
    end
    accepted = 0;
    sets_seen = 0;
    frame_open = 1'b0;
    for (int e = 0; e < 8; e++) begin
      mute_count[e] = 0;
    end
    test_pending = 1'b0;
    test_known = 1'b0;
  endtask

  task automatic check_set(input longint launch);
    logic [191:0] want;
    longint latency;
    if (sets_seen >= set_count) begin
      fail($sformatf("set %0d is sent but the segment has %0d", sets_seen, set_count));
      return;
    end
    if (sets_seen >= accepted) begin
      fail($sformatf("set %0d is sent before its sample was accepted", sets_seen));
      return;
    end
    want = masked_set(sets_seen);
    if (frame_data !== want && !maybe_muted(want)) begin
      fail($sformatf("set %0d mismatch, mute %02h, maybe %02h:%s", sets_seen, frame_mute, frame_maybe,
                     element_list(frame_data, want)));
    end
    latency = launch - accept_cycle[sets_seen];
    if (latency_sets == 0 || latency > latency_max) begin
      latency_max = latency;
    end
    if (latency_sets == 0 || latency < latency_min) begin
      latency_min = latency;
    end
    if (segment_sets == 0 || latency > segment_latency_max) begin
      segment_latency_max = latency;
    end
    if (segment_sets == 0 || latency < segment_latency_min) begin
      segment_latency_min = latency;
    end
    segment_sets = segment_sets + 1;
    last_latency = latency;
    latency_sets = latency_sets + 1;
    sets_seen = sets_seen + 1;
    total_sets = total_sets + 1;
  endtask

  always @(posedge clk) begin
    longint rise_ago;
    int beat;
    logic [23:0] low_half;
    logic [23:0] high_half;
    int low_element;
    int high_element;

    // Record accepted samples for the latency
    if (stream_valid && stream_accept && rst_n) begin
      if (accepted < SAMPLES) begin
        accept_cycle[accepted] = cycle;
      end
      accepted = accepted + 1;
    end

    // Follow frame starts and mutes as the design samples them. A dac_frame while beats 1 to 3 are due is ignored.
    if (frame_age < 1000) begin
      frame_age = frame_age + 1;
    end
    frame_start = dac_frame && frame_age >= 4;
    if (dac_frame && !frame_start) begin
      early_frames = early_frames + 1;
    end
    if (frame_start) begin
      frame_age = 0;
    end
    frame_history = {frame_history[4:0], frame_start};
    // Take the start edge of a test from the edge at which the memories' BIST_EN rose, the fourth after it
    if (test_pending && tb_memory_pkg::rises != rises_before) begin
      rise_ago = longint'(($realtime / 1ns - tb_memory_pkg::last_rise_ns) / ($realtime / 1ns - last_edge_ns));
      test_pending = 1'b0;
      test_known = 1'b1;
      test_start = cycle + 1 - rise_ago - tb_memory_pkg::RISE_EDGE;
      test_done = test_start + tb_memory_pkg::TEST_LENGTH;
      tail_reported = 1'b0;
      for (int e = 0; e < 8; e++) begin
        mute_count[e] = 8;
      end
    end
    last_edge_ns = $realtime / 1ns;

    // Mute an element in a frame whose start or any of the eight before sampled its mute high. A test holds each
    // element's count full for the frames that start before DONE. A frame that starts at the edge of DONE is the
    // first of the eight after it, since the mute history stops being held at that edge.
    if (frame_start) begin
      start_edge = cycle + 1;
      for (int e = 0; e < 8; e++) begin
        mute_now[e] = dac_mute[e] || mute_count[e] > 0;
        if ((test_known && start_edge < test_done) || dac_mute[e]) begin
          mute_count[e] = 8;
        end else if (mute_count[e] > 0) begin
          mute_count[e] = mute_count[e] - 1;
        end
      end
      if (test_known && !tail_reported && start_edge >= test_done) begin
        tail_reported = 1'b1;
        $display("tb: the first frame after DONE at clock %0d starts at clock %0d", test_done, start_edge);
      end
    end

    // Stop and start the throughput window on frame starts
    if (frame_start && measure_armed) begin
      measure_armed = 1'b0;
      measuring = 1'b1;
      measure_start = cycle;
      measure_beats = 0;
    end else if (frame_start && measure_stop && measuring) begin
      measure_stop = 1'b0;
      measuring = 1'b0;
      measure_end = cycle;
    end

    // Beat launched by the previous edge
    beat = -1;
    for (int b = 0; b < 4; b++) begin
      if (frame_history[2+b]) begin
        beat = b;
      end
    end

    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        close_segment();
      end else if (armed && (dac_strobe !== 1'b0 || dac_data !== '0)) begin
        fail("DAC outputs are not low in rst_n");
      end
    end else if (armed) begin
      in_reset = 1'b0;
      if ($isunknown({dac_strobe, dac_data})) begin
        fail("DAC outputs unknown");
      end else if (beat < 0) begin
        if (dac_strobe || dac_data != '0) begin
          fail("DAC outputs active outside a frame");
        end
      end else begin
        if (beat == 0) begin
          frame_open = 1'b1;
          frame_strobe = dac_strobe;
          frame_own = mute_now;
          frame_edge = start_edge;
          frame_data = '0;
        end
        if (frame_open && dac_strobe != frame_strobe) begin
          fail($sformatf("dac_strobe changes in beat %0d of a frame", beat));
        end
        if (!dac_strobe && dac_data != '0) begin
          fail($sformatf("dac_data is not zero in unstrobed beat %0d", beat));
        end
        low_half = dac_data[23:0];
        high_half = dac_data[47:24];
        low_element = BEAT_LOW[beat];
        high_element = BEAT_HIGH[beat];
        frame_data[24*low_element +: 24] = low_half;
        frame_data[24*high_element +: 24] = high_half;
        if (beat == 3 && frame_open) begin
          frame_open = 1'b0;
          test_masks();
          if (frame_strobe && measuring) begin
            measure_beats = measure_beats + 4;
          end
          if (compare && newest) begin
            check_newest(cycle - 1);
          end else if (compare && frame_strobe) begin
            check_set(cycle - 1);
          end else if (frame_strobe && masked(frame_data, frame_mute) != frame_data) begin
            fail($sformatf("muted elements %02h are not zero in a frame at clock %0d", frame_mute, frame_edge));
          end
        end
      end
    end
  end

endmodule
