// Memory model comparison testbench

module tb_memory_models;

  import tb_memory_pkg::*;

  localparam int BANK_NUMBER = 0;
  localparam int WAYPOINT_NUMBER = 8;

  // Mismatches printed in full before the bench only counts them
  localparam int PRINT_LIMIT = 10;

  logic        clk;
  logic        rst_n;
  real         period_ns;
  int          cycle;
  int          compares;
  int          mismatches;
  int          failures;
  int          whole_tests;
  int          cut_tests;
  string       phase;

  // Sample bank pins as the wrapper drives them
  logic        bank_write_enable;
  logic [7:0]  bank_write_address;
  logic [31:0] bank_write_data;
  logic        bank_read_enable;
  logic [7:0]  bank_read_address;
  logic        bank_block;
  logic        bank_bist_enable;
  logic        bank_bist_write;
  logic        bank_bist_read;
  logic [7:0]  bank_bist_address;
  logic [31:0] bank_bist_data;

  // Waypoint memory pins as the wrapper drives them
  logic        waypoint_enable;
  logic        waypoint_write;
  logic [7:0]  waypoint_address;
  logic [63:0] waypoint_write_data;
  logic        waypoint_block;
  logic        waypoint_bist_enable;
  logic        waypoint_bist_write;
  logic        waypoint_bist_read;
  logic [7:0]  waypoint_bist_address;
  logic [63:0] waypoint_bist_data;

  // Outputs of both models of each memory
  logic [31:0] bank_a_bench;
  logic [31:0] bank_b_bench;
  logic [31:0] bank_a_kit;
  logic [31:0] bank_b_kit;
  logic [63:0] waypoint_bench;
  logic [63:0] waypoint_kit;

  // Bench models, named as the design's first bank and first waypoint memory so that they judge the test
  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank0 (
    .A_CLK      (clk),
    .A_MEN      (bank_write_enable && !bank_block),
    .A_WEN      (bank_write_enable),
    .A_REN      (1'b0),
    .A_ADDR     (bank_write_address),
    .A_DIN      (bank_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (bank_a_bench),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bank_bist_enable),
    .A_BIST_MEN (bank_bist_write),
    .A_BIST_WEN (bank_bist_write),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bank_bist_address),
    .A_BIST_DIN (bank_bist_data),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (bank_read_enable && !bank_block),
    .B_WEN      (1'b0),
    .B_REN      (bank_read_enable),
    .B_ADDR     (bank_read_address),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (bank_b_bench),
    .B_BM       (32'd0),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bank_bist_enable),
    .B_BIST_MEN (bank_bist_read),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bank_bist_read),
    .B_BIST_ADDR(bank_bist_address),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  ({32{1'b1}})
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_waypoint0 (
    .A_CLK      (clk),
    .A_MEN      (waypoint_enable && !waypoint_block),
    .A_WEN      (waypoint_enable && waypoint_write),
    .A_REN      (waypoint_enable && !waypoint_write),
    .A_ADDR     (waypoint_address),
    .A_DIN      (waypoint_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (waypoint_bench),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (waypoint_bist_enable),
    .A_BIST_MEN (waypoint_bist_write || waypoint_bist_read),
    .A_BIST_WEN (waypoint_bist_write),
    .A_BIST_REN (waypoint_bist_read),
    .A_BIST_ADDR(waypoint_bist_address),
    .A_BIST_DIN (waypoint_bist_data),
    .A_BIST_BM  ({64{1'b1}})
  );

  // Kit models on the same pins, renamed in their copy so that both kinds can stand in one simulation
  kit_RM_IHPSG13_2P_256x32_c2_bm_bist u_kit_bank (
    .A_CLK      (clk),
    .A_MEN      (bank_write_enable && !bank_block),
    .A_WEN      (bank_write_enable),
    .A_REN      (1'b0),
    .A_ADDR     (bank_write_address),
    .A_DIN      (bank_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (bank_a_kit),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bank_bist_enable),
    .A_BIST_MEN (bank_bist_write),
    .A_BIST_WEN (bank_bist_write),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(bank_bist_address),
    .A_BIST_DIN (bank_bist_data),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (clk),
    .B_MEN      (bank_read_enable && !bank_block),
    .B_WEN      (1'b0),
    .B_REN      (bank_read_enable),
    .B_ADDR     (bank_read_address),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (bank_b_kit),
    .B_BM       (32'd0),
    .B_BIST_CLK (clk),
    .B_BIST_EN  (bank_bist_enable),
    .B_BIST_MEN (bank_bist_read),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (bank_bist_read),
    .B_BIST_ADDR(bank_bist_address),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  ({32{1'b1}})
  );

  kit_RM_IHPSG13_1P_256x64_c2_bm_bist u_kit_waypoint (
    .A_CLK      (clk),
    .A_MEN      (waypoint_enable && !waypoint_block),
    .A_WEN      (waypoint_enable && waypoint_write),
    .A_REN      (waypoint_enable && !waypoint_write),
    .A_ADDR     (waypoint_address),
    .A_DIN      (waypoint_write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (waypoint_kit),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (waypoint_bist_enable),
    .A_BIST_MEN (waypoint_bist_write || waypoint_bist_read),
    .A_BIST_WEN (waypoint_bist_write),
    .A_BIST_REN (waypoint_bist_read),
    .A_BIST_ADDR(waypoint_bist_address),
    .A_BIST_DIN (waypoint_bist_data),
    .A_BIST_BM  ({64{1'b1}})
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
    $display("tb: watchdog expired in %s", phase);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(rst_n) begin
    tb_memory_pkg::in_reset = rst_n !== 1'b1;
  end

  // Compare every output of both models in each clock, after the edge has settled
  task automatic compare(input string name, input logic [63:0] bench, input logic [63:0] kit);
    compares = compares + 1;
    if (bench !== kit) begin
      mismatches = mismatches + 1;
      if (mismatches <= PRINT_LIMIT) begin
        $display("tb: MISMATCH %s in %s at clock %0d: bench model 0x%016h, kit model 0x%016h", name, phase, cycle,
                 bench, kit);
      end
    end
  endtask

  always @(negedge clk) begin
    compare("bank A_DOUT", 64'(bank_a_bench), 64'(bank_a_kit));
    compare("bank B_DOUT", 64'(bank_b_bench), 64'(bank_b_kit));
    compare("waypoint A_DOUT", waypoint_bench, waypoint_kit);
  end

  // Wait for the next edge and the registers' output delay
  // The pins change 1 ns after the edge and not at it, so that no simulator's order of events within the edge can
  // let a model take a pin's new value.
  task automatic next_clock();
    @(posedge clk);
    #(1ns);
  endtask

  task automatic fail(input string message);
    failures = failures + 1;
    $display("tb: ERROR %s", message);
  endtask

  // Word on the BIST data pins of a compare stage
  // The stage drives the expected word of the read two clocks before, when there is one, and else the word of the
  // operation that its registers hold.
  function automatic logic [63:0] stage_word(input int held, input int compared);
    return operation_word(compared >= 0 ? compared : held);
  endfunction

  // Drive the pins of one test clock after the edge, as the stages' registers do
  // An operation number below zero is an idle clock, in which the address and data registers already hold the next
  // operation's, as the controller issues them.
  task automatic test_clock(input int operation, input int shown, input int compared);
    int  background;
    int  element;
    int  address;
    bit  write;
    bit  inverted;
    march_operation(shown, background, element, address, write, inverted);
    bank_bist_write = operation >= 0 && write;
    bank_bist_read = operation >= 0 && !write;
    bank_bist_address = address[7:0];
    bank_bist_data = stage_word(shown, compared)[31:0];
    waypoint_bist_write = operation >= 0 && write;
    waypoint_bist_read = operation >= 0 && !write;
    waypoint_bist_address = address[7:0];
    waypoint_bist_data = stage_word(shown, compared);
  endtask

  // Keep the function's pins moving while the test holds the enables off
  task automatic function_step(input int step);
    bank_write_enable = (step % 4) == 0;
    bank_write_address = 8'($urandom_range(255));
    bank_write_data = {8'd0, 24'($urandom)};
    bank_read_enable = 1'b1;
    bank_read_address = 8'($urandom_range(255));
    waypoint_enable = (step % 256) < 2;
    waypoint_write = 1'b0;
    waypoint_address = 8'($urandom_range(255));
  endtask

  function automatic bit operation_is_write(input int number);
    int  background;
    int  element;
    int  address;
    bit  write;
    bit  inverted;
    march_operation(number, background, element, address, write, inverted);
    return write;
  endfunction

  // Run one memory test on both memories at once, from the clock before BIST_EN rises to the clock after it falls
  // With cut_after at zero or more, rst_n cuts the test that many clocks after BIST_EN rises, 2 ns after an edge,
  // and clears BIST_EN and the enables at once, as the stages' asynchronous reset does.
  task automatic memory_test(input int cut_after);
    int operation;
    int idle;
    int issued;
    int previous;
    int compared;
    int clocks;
    $display("tb: %s starts at clock %0d", phase, cycle);
    next_clock();
    bank_block = 1'b1;
    waypoint_block = 1'b1;
    function_step(cycle);
    next_clock();
    bank_bist_enable = 1'b1;
    waypoint_bist_enable = 1'b1;
    function_step(cycle);
    operation = 0;
    idle = 0;
    previous = -1;
    compared = -1;
    clocks = 0;
    while (operation < OPERATIONS) begin
      next_clock();
      if (clocks == cut_after) begin
        #(1ns);
        rst_n = 1'b0;
        bank_block = 1'b0;
        bank_bist_enable = 1'b0;
        bank_bist_write = 1'b0;
        bank_bist_read = 1'b0;
        waypoint_block = 1'b0;
        waypoint_bist_enable = 1'b0;
        waypoint_bist_write = 1'b0;
        waypoint_bist_read = 1'b0;
        bank_write_enable = 1'b0;
        bank_read_enable = 1'b0;
        waypoint_enable = 1'b0;
        $display("tb: rst_n cuts the test at operation %0d, clock %0d", operation, cycle);
        repeat (4) @(posedge clk);
        #(2ns);
        rst_n = 1'b1;
        cut_tests = cut_tests + 1;
        return;
      end
      clocks = clocks + 1;
      function_step(cycle);

      // Issue the next operation unless the background has just ended
      if (idle > 0) begin
        issued = -1;
        idle = idle - 1;
      end else begin
        issued = operation;
        if (operation % BACKGROUND_OPERATIONS == 0) begin
          $display("tb: %s background %0d at clock %0d", phase, operation / BACKGROUND_OPERATIONS, cycle);
        end
        operation = operation + 1;
        if (operation % BACKGROUND_OPERATIONS == 0 && operation < OPERATIONS) begin
          idle = IDLE_CLOCKS;
        end
      end
      test_clock(issued, issued >= 0 ? issued : operation, compared);

      // Take the read of two clocks before to its compare
      compared = (previous >= 0 && !operation_is_write(previous)) ? previous : -1;
      previous = issued;
    end

    // Let the last reads reach their compare, then take BIST_EN down and release the function a clock later
    next_clock();
    test_clock(-1, OPERATIONS - 1, compared);
    function_step(cycle);
    compared = (previous >= 0 && !operation_is_write(previous)) ? previous : -1;
    next_clock();
    bank_bist_enable = 1'b0;
    waypoint_bist_enable = 1'b0;
    test_clock(-1, OPERATIONS - 1, compared);
    function_step(cycle);
    next_clock();
    bank_block = 1'b0;
    waypoint_block = 1'b0;
    test_clock(-1, OPERATIONS - 1, -1);
    function_step(cycle);
    whole_tests = whole_tests + 1;
  endtask

  // Stream samples into the bank, one write every fourth clock, with port B reading every clock
  // The newest row is read from the clock after its write, and a read never meets the row written in the same clock,
  // as the design's addressing keeps them apart. Port B pauses now and then, and port A drops a sample.
  task automatic stream(input int clocks);
    int row;
    $display("tb: %s for %0d clocks from clock %0d", phase, clocks, cycle);
    row = 0;
    for (int step = 0; step < clocks; step++) begin
      next_clock();
      bank_write_enable = (step % 4) == 0 && (step % 203) != 120;
      if ((step % 4) == 0) begin
        bank_write_address = 8'(row);
        bank_write_data = {8'd0, 24'($urandom)};
        row = row + 1;
      end
      bank_read_enable = (step % 97) != 50;
      if ((step % 4) == 1) begin
        bank_read_address = 8'(row - 1);
      end else begin
        bank_read_address = 8'(row - 2 - $urandom_range(40));
      end
    end
  endtask

  // Read and write waypoints on the single port
  // Each update reads the two scatterers' waypoints in two clocks in a row. A commit writes at a free clock between
  // them, and its word is read back in the next clock now and then.
  task automatic waypoints(input int clocks);
    int next_commit;
    logic [7:0] committed;
    $display("tb: %s for %0d clocks from clock %0d", phase, clocks, cycle);
    next_commit = 5;
    committed = 8'd0;
    for (int step = 0; step < clocks; step++) begin
      next_clock();
      waypoint_write_data = {$urandom, $urandom};
      waypoint_write = 1'b0;
      if ((step % 16) < 2) begin
        waypoint_enable = 1'b1;
        waypoint_address = {step[0], 7'($urandom_range(7))};
      end else if (step >= next_commit) begin
        committed = {1'($urandom), 7'($urandom_range(7))};
        waypoint_enable = 1'b1;
        waypoint_write = 1'b1;
        waypoint_address = committed;
        next_commit = step + 3 + $urandom_range(9);
      end else if (step == next_commit - 2 && step % 2 == 0) begin
        waypoint_enable = 1'b1;
        waypoint_address = committed;
      end else begin
        waypoint_enable = 1'b0;
      end
    end
    next_clock();
    waypoint_enable = 1'b0;
  endtask

  // Read back every word of both memories through the function's ports
  task automatic read_back();
    $display("tb: %s from clock %0d", phase, cycle);
    for (int address = 0; address < WORDS; address++) begin
      next_clock();
      bank_write_enable = 1'b0;
      bank_read_enable = 1'b1;
      bank_read_address = 8'(address);
      waypoint_enable = 1'b1;
      waypoint_write = 1'b0;
      waypoint_address = 8'(address);
    end
    next_clock();
    bank_read_enable = 1'b0;
    waypoint_enable = 1'b0;
  endtask

  // Check the bench models' own count of the tests at their pins, after the edge at which they saw the last fall
  task automatic check_counts();
    int numbers [2];
    numbers = '{BANK_NUMBER, WAYPOINT_NUMBER};
    @(negedge clk);
    foreach (numbers[k]) begin
      if (tb_memory_pkg::tests[numbers[k]] != whole_tests || tb_memory_pkg::aborts[numbers[k]] != cut_tests) begin
        fail($sformatf("memory %0d saw %0d whole and %0d cut tests, the bench ran %0d and %0d", numbers[k],
                       tb_memory_pkg::tests[numbers[k]], tb_memory_pkg::aborts[numbers[k]], whole_tests, cut_tests));
      end
      if (whole_tests > 0 && tb_memory_pkg::end_nonzero[numbers[k]] != 0) begin
        fail($sformatf("memory %0d holds %0d words that are not zero after its last test", numbers[k],
                       tb_memory_pkg::end_nonzero[numbers[k]]));
      end
    end
    if (total_rule_errors() != 0) begin
      fail($sformatf("the bench models saw %0d broken rules of the memory test", total_rule_errors()));
    end
  endtask

  initial begin
    cycle = 0;
    compares = 0;
    mismatches = 0;
    failures = 0;
    whole_tests = 0;
    cut_tests = 0;
    phase = "reset";

    // Reset values of the stages and the function, and unknown data where the registers have no reset
    rst_n = 1'b0;
    bank_write_enable = 1'b0;
    bank_write_address = 'x;
    bank_write_data = 'x;
    bank_read_enable = 1'b0;
    bank_read_address = 'x;
    bank_block = 1'b0;
    bank_bist_enable = 1'b0;
    bank_bist_write = 1'b0;
    bank_bist_read = 1'b0;
    bank_bist_address = 'x;
    bank_bist_data = 'x;
    waypoint_enable = 1'b0;
    waypoint_write = 1'b0;
    waypoint_address = 'x;
    waypoint_write_data = 'x;
    waypoint_block = 1'b0;
    waypoint_bist_enable = 1'b0;
    waypoint_bist_write = 1'b0;
    waypoint_bist_read = 1'b0;
    waypoint_bist_address = 'x;
    waypoint_bist_data = 'x;
    repeat (3) @(posedge clk);
    #(2ns);
    rst_n = 1'b1;

    phase = "stream before any test";
    stream(1500);
    phase = "waypoints before any test";
    waypoints(600);
    phase = "read back before any test";
    read_back();

    phase = "first test";
    memory_test(-1);
    check_counts();
    phase = "read back after the first test";
    read_back();
    phase = "stream after the first test";
    stream(1200);
    phase = "waypoints after the first test";
    waypoints(600);

    phase = "test cut by rst_n";
    memory_test(3 * BACKGROUND_OPERATIONS + 1234);
    check_counts();
    phase = "read back after the cut";
    read_back();

    phase = "test after the cut";
    memory_test(-1);
    check_counts();
    phase = "read back after the last test";
    read_back();
    phase = "stream after the last test";
    stream(600);
    phase = "waypoints after the last test";
    waypoints(300);
    repeat (3) @(posedge clk);

    $display("tb: %0d outputs compared in %0d clocks, %0d differ; %0d whole and %0d cut tests", compares, cycle,
             mismatches, whole_tests, cut_tests);
    if (mismatches == 0 && failures == 0 && compares > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "the memory models differ");
    end
  end

endmodule
