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
  string        test_name;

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
  logic [7:0]   mute_history [0:8];
  logic [7:0]   mute_now = '0;
  logic [7:0]   frame_mute = '0;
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

  initial begin
    for (int k = 0; k < SETS; k++) begin
      expected[k] = '0;
    end
    for (int k = 0; k < SAMPLES; k++) begin
      accept_cycle[k] = 0;
    end
    for (int k = 0; k <= 8; k++) begin
      mute_history[k] = '0;
    end
    if (!$value$plusargs("errors=%d", error_limit)) begin
      error_limit = 1;
    end
    if ($value$plusargs("test=%s", test_name)) begin
      $readmemh({"tests/cases/", test_name, "/expected.hex"}, expected);
    end
  end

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

  // Expected set with the elements muted in this frame at zero
  function automatic logic [191:0] masked_set(input int index);
    logic [191:0] want;
    want = expected[set_base + index];
    for (int e = 0; e < 8; e++) begin
      if (frame_mute[e]) begin
        want[24*e +: 24] = '0;
      end
    end
    return want;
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
    for (int k = 0; k <= 8; k++) begin
      mute_history[k] = '0;
    end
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
    if (frame_data !== want) begin
      fail($sformatf("set %0d mismatch, mute %02h:%s", sets_seen, frame_mute, element_list(frame_data, want)));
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
    if (frame_start) begin
      for (int k = 8; k > 0; k--) begin
        mute_history[k] = mute_history[k-1];
      end
      mute_history[0] = dac_mute;
      mute_now = '0;
      for (int k = 0; k <= 8; k++) begin
        mute_now = mute_now | mute_history[k];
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
          frame_mute = mute_now;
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
          if (frame_strobe && measuring) begin
            measure_beats = measure_beats + 4;
          end
          if (compare && newest) begin
            check_newest(cycle - 1);
          end else if (compare && frame_strobe) begin
            check_set(cycle - 1);
          end
        end
      end
    end
  end

endmodule
