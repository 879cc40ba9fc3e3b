// Waypoint memory model with the memory test's pin checks and faults

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  import tb_memory_pkg::*;

  logic [63:0] memory [0:255];
  logic [63:0] read_data;
  int          number;

  initial begin
    number = memory_number($sformatf("%m"));
    if (number < 0) begin
      unknown_models = unknown_models + 1;
      $display("tb: ERROR no memory number for %m");
    end
  end

  // Select the BIST inputs as the kit's model does
  wire        clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  wire        enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  wire        write_enable = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  wire        read_enable = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  wire [7:0]  address_pins = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data_pins = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;

  assign A_DOUT = read_data;

  // Read or write one word, with the faults of the BIST pins and the cells
  always @(posedge clock) begin
    logic        write;
    logic [7:0]  address;
    logic [63:0] data;
    logic [63:0] word;
    int          position;
    write = write_enable;
    address = address_pins;
    data = data_pins;
    if (A_BIST_EN == 1'b1) begin
      bist_port_fault(number, address, write, data);
    end
    if (enable == 1'b1 && write == 1'b1) begin
      word = (memory[address] & ~mask) | (data & mask);
      memory[address] <= word;
      if (read_enable == 1'b1) begin
        read_data <= read_fault(number, word);
      end

      // Couple a falling bit at the aggressor into the victim
      position = fault_bit;
      if (faulty(number) && address == fault_address[7:0] && memory[address][position] === 1'b1
          && word[position] === 1'b0) begin
        if (fault_kind == FAULT_COUPLING_SET) begin
          memory[fault_victim[7:0]][position] <= 1'b1;
        end else if (fault_kind == FAULT_COUPLING_INVERT) begin
          memory[fault_victim[7:0]][position] <= ~memory[fault_victim[7:0]][position];
        end
      end
    end else if (enable == 1'b1 && read_enable == 1'b1) begin
      read_data <= read_fault(number, memory[address]);
    end
  end

  function automatic int nonzero();
    int count;
    count = 0;
    for (int k = 0; k < WORDS; k++) begin
      if (memory[k] !== '0) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Test state at the pins
  int  edges = 0;
  int  next_operation = -1;
  int  last_operation_edge = 0;
  int  rise_edge = 0;
  bit  bist_before = 1'b0;
  bit  active_before = 1'b0;
  int  census_seen = 0;

  task automatic check_operation();
    int background;
    int element;
    int address;
    bit write;
    bit inverted;
    logic [63:0] word;
    if (next_operation >= OPERATIONS) begin
      rule_error(number, "operation after the last of the test");
      next_operation = -2;
      return;
    end
    march_operation(next_operation, background, element, address, write, inverted);
    word = operation_word(next_operation);
    if (next_operation == 0 && edges != rise_edge + 1) begin
      rule_error(number, $sformatf("the first operation comes %0d clocks after BIST_EN rises, not 1",
                                   edges - rise_edge));
      next_operation = -2;
    end else if (next_operation > 0 && edges != last_operation_edge + operation_gap(next_operation)) begin
      rule_error(number, $sformatf("%s comes %0d clocks after the last, not %0d", describe(next_operation),
                                   edges - last_operation_edge, operation_gap(next_operation)));
      next_operation = -2;
    end else if (A_BIST_WEN === 1'b1 && A_BIST_REN === 1'b1) begin
      rule_error(number, $sformatf("%s both reads and writes", describe(next_operation)));
      next_operation = -2;
    end else if (write != (A_BIST_WEN === 1'b1)) begin
      rule_error(number, $sformatf("%s is not a %s", describe(next_operation), write ? "write" : "read"));
      next_operation = -2;
    end else if (A_BIST_ADDR !== address[7:0] || (write && (A_BIST_DIN !== word || A_BIST_BM !== '1))) begin
      rule_error(number, $sformatf("%s has address %0d, data 0x%016h and mask 0x%016h, expected data 0x%016h",
                                   describe(next_operation), A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, word));
      next_operation = -2;
    end else begin
      next_operation = next_operation + 1;
      last_operation_edge = edges;
      operations[number] = next_operation;
    end
  endtask

  always @(posedge A_CLK) begin
    bit bist;
    bit operation;
    bit active;
    bit functional;
    if (number >= 0) begin
      edges = edges + 1;
      bist = A_BIST_EN === 1'b1;
      operation = A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1);
      functional = A_MEN === 1'b1;
      active = functional || A_BIST_MEN === 1'b1;
      if (A_DLY !== 1'b1) begin
        rule_error(number, "A_DLY is not 1");
      end

      // End a test that rst_n cuts, which must take BIST_EN low as it falls. Registers that start with their
      // reset low see no falling edge in a two-state simulation, so their value in rst_n is judged only then.
      if (in_reset) begin
        if (next_operation != -1 && bist) begin
          rule_error(number, "BIST_EN stays high in rst_n");
        end
        if (next_operation >= 0) begin
          aborts[number] = aborts[number] + 1;
        end
        next_operation = -1;
        bist = 1'b0;
        active = 1'b0;
      end

      // Start or end a test, with no operation in the clock before and after A_BIST_EN changes
      if (bist && !bist_before) begin
        if (active || active_before) begin
          rule_error(number, "A_MEN or A_BIST_MEN is high next to the rise of A_BIST_EN");
        end
        next_operation = 0;
        operations[number] = 0;
        rise_edge = edges;
        rise_ns[number] = $realtime / 1ns;
        last_rise_ns = $realtime / 1ns;
        rises = rises + 1;
      end else if (!bist && bist_before) begin
        if (next_operation == OPERATIONS) begin
          if (active || active_before) begin
            rule_error(number, "A_MEN or A_BIST_MEN is high next to the fall of A_BIST_EN");
          end
          if (edges != last_operation_edge + 2) begin
            rule_error(number, $sformatf("A_BIST_EN falls %0d clocks after the last operation, not 2",
                                         edges - last_operation_edge));
          end
          tests[number] = tests[number] + 1;
          end_nonzero[number] = nonzero();
        end else if (next_operation >= 0) begin
          aborts[number] = aborts[number] + 1;
        end
        next_operation = -1;
      end

      // Keep the functional enables low for the whole test
      if (bist && functional) begin
        rule_error(number, "a functional enable is high during the test");
      end

      // Follow the operations of the test in the order of the algorithm, one a clock but for the idle clocks
      // after each background, in which every BIST enable must stay low
      if (bist && next_operation >= 0) begin
        if (operation) begin
          check_operation();
        end else if (next_operation > 0 && next_operation < OPERATIONS
                     && edges >= last_operation_edge + operation_gap(next_operation)) begin
          rule_error(number, $sformatf("no operation where operation %0d is due", next_operation));
          next_operation = -2;
        end else if (A_BIST_MEN !== 1'b0) begin
          rule_error(number, "a BIST enable is high in a clock without an operation");
          next_operation = -2;
        end
      end
      bist_before = bist;
      active_before = active;

      // Answer a census of nonzero words
      if (census_request != census_seen) begin
        census_seen = census_request;
        nonzero_words[number] = nonzero();
        census_answer[number] = census_seen;
      end
    end
  end

  // Check that the BIST clock is the clock of the memory while a test runs
  always @(posedge A_CLK) begin
    #(1ps);
    if (number >= 0 && !in_reset && A_BIST_EN === 1'b1 && A_BIST_CLK !== 1'b1) begin
      rule_error(number, "A_BIST_CLK is not on the clock of A_CLK");
    end
  end

endmodule
