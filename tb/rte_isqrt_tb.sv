// Square root unit testbench

module rte_isqrt_tb;

  localparam longint unsigned COORD_MAX = 64'd67108863;
  localparam longint unsigned ROOT_MID = 64'd100663296;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic [53:0] radicand;
  logic        busy;
  logic        bit_valid;
  logic        bit_first;
  logic        done;
  logic [26:0] root;

  real         period_ns;
  int          passed;
  int          failed;
  int          bits_seen;

  longint unsigned cases [$];

  rte_isqrt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .radicand  (radicand),
    .busy      (busy),
    .bit_valid (bit_valid),
    .bit_first (bit_first),
    .done      (done),
    .root      (root)
  );

  initial begin
    period_ns = 7.518;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0 * 1ns) clk = !clk;
  end

  // Stop a hung run
  initial begin
    #(2ms);
    $display("tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic longint unsigned sum_of_squares(longint signed dx, longint signed dy, longint signed dz);
    return longint'(dx * dx + dy * dy + dz * dz);
  endfunction

  // Add a radicand with its neighbours around a root
  task automatic add_around(longint unsigned r);
    cases.push_back(r * r - 1);
    cases.push_back(r * r);
    cases.push_back(r * r + 1);
    cases.push_back(r * r + 2 * r);
    cases.push_back(r * r + 2 * r + 1);
  endtask

  // Run every case back to back and check r*r <= x < (r+1)*(r+1)
  task automatic run_cases(string name);
    int              issued;
    int              checked;
    int              last_start;
    int              cycle;
    int              gap_errors;
    longint unsigned expected [$];
    longint unsigned x;
    longint unsigned r;

    issued = 0;
    checked = 0;
    cycle = 0;
    last_start = -1;
    gap_errors = 0;
    while (checked < cases.size()) begin
      @(negedge clk);
      cycle++;
      start = 1'b0;
      if (bit_valid) begin
        bits_seen = bit_first ? 1 : bits_seen + 1;
      end
      if (done) begin
        x = expected.pop_front();
        r = 64'(root);
        if (r * r <= x && x < (r + 1) * (r + 1) && bits_seen == 27) begin
          passed++;
        end else begin
          failed++;
          $display("tb: %s: root of %0d gave %0d after %0d bits", name, x, r, bits_seen);
        end
        checked++;
      end
      if (!busy && issued < cases.size()) begin
        start = 1'b1;
        radicand = 54'(cases[issued]);
        expected.push_back(cases[issued]);
        if (last_start >= 0 && cycle - last_start != 27) begin
          gap_errors++;
        end
        last_start = cycle;
        issued++;
      end
    end
    @(negedge clk);
    start = 1'b0;
    if (gap_errors != 0) begin
      failed++;
      $display("tb: %s: %0d starts not 27 clocks apart", name, gap_errors);
    end
    $display("tb: %s: %0d roots checked", name, checked);
    cases.delete();
  endtask

  initial begin
    longint signed dx;
    longint signed dy;
    longint signed dz;

    passed = 0;
    failed = 0;
    bits_seen = 0;
    start = 1'b0;
    radicand = 54'd0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Coordinates at the 26-bit extremes
    for (int axes = 0; axes < 8; axes++) begin
      dx = axes[0] ? longint'(COORD_MAX) : 0;
      dy = axes[1] ? -longint'(COORD_MAX) : 0;
      dz = axes[2] ? longint'(COORD_MAX) : 0;
      cases.push_back(sum_of_squares(dx, dy, dz));
      cases.push_back(sum_of_squares(dx, dy, dz) - (axes == 0 ? 0 : 1));
    end
    cases.push_back(sum_of_squares(longint'(COORD_MAX), longint'(COORD_MAX), longint'(COORD_MAX) - 1));
    cases.push_back(64'h3F_FFFF_FFFF_FFFF);
    run_cases("extremes");

    // Roots near 1.5 * 2^26 and the top of the range
    for (int k = -8; k <= 8; k++) begin
      add_around(ROOT_MID + 64'(k));
    end
    add_around(64'd116235962);
    add_around(64'd134217726);
    add_around(64'd67108863);
    add_around(64'd67108864);
    cases.push_back(64'd0);
    cases.push_back(64'd1);
    cases.push_back(64'd2);
    cases.push_back(64'd3);
    run_cases("near roots");

    // Random coordinate differences
    for (int n = 0; n < 300; n++) begin
      dx = longint'($urandom_range(0, 32'h3FF_FFFF)) - longint'($urandom_range(0, 32'h3FF_FFFF));
      dy = longint'($urandom_range(0, 32'h3FF_FFFF)) - longint'($urandom_range(0, 32'h3FF_FFFF));
      dz = longint'($urandom_range(0, 32'h3FF_FFFF)) - longint'($urandom_range(0, 32'h3FF_FFFF));
      cases.push_back(sum_of_squares(dx >>> (n % 27), dy, dz >>> (n % 13)));
    end
    run_cases("random");

    $display("tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
