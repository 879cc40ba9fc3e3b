// Sample bank memory model with the memory test's pin checks and faults

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  import tb_memory_pkg::*;

  logic [31:0] memory [0:255];
  logic [31:0] read_a;
  logic [31:0] read_b;
  int          number;

  initial begin
    number = memory_number($sformatf("%m"));
    if (number < 0) begin
      unknown_models = unknown_models + 1;
      $display("tb: ERROR no memory number for %m");
    end
  end

  // Select the BIST inputs as the kit's model does
  wire        a_clock = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  wire        a_enable = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  wire        a_write = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  wire        a_read = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  wire [7:0]  a_address = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;
  wire        b_clock = (B_BIST_EN == 1'b1) ? B_BIST_CLK : B_CLK;
  wire        b_enable = (B_BIST_EN == 1'b1) ? B_BIST_MEN : B_MEN;
  wire        b_write = (B_BIST_EN == 1'b1) ? B_BIST_WEN : B_WEN;
  wire        b_read = (B_BIST_EN == 1'b1) ? B_BIST_REN : B_REN;
  wire [7:0]  b_address = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = (B_BIST_EN == 1'b1) ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = (B_BIST_EN == 1'b1) ? B_BIST_BM : B_BM;

  assign A_DOUT = read_a;
  assign B_DOUT = read_b;

  // Apply a coupling fault of a write: a falling bit at the aggressor sets or inverts that bit at the victim
  task automatic couple(input logic [7:0] address, input logic [31:0] old_word, input logic [31:0] new_word);
    int position;
    if (!faulty(number) || address != fault_address[7:0]) begin
      return;
    end
    position = fault_bit;
    if (old_word[position] !== 1'b1 || new_word[position] !== 1'b0) begin
      return;
    end
    if (fault_kind == FAULT_COUPLING_SET) begin
      memory[fault_victim[7:0]][position] <= 1'b1;
    end else if (fault_kind == FAULT_COUPLING_INVERT) begin
      memory[fault_victim[7:0]][position] <= ~memory[fault_victim[7:0]][position];
    end
  endtask

  // Port A, with the faults of its BIST pins
  always @(posedge a_clock) begin
    logic        write;
    logic [7:0]  address;
    logic [63:0] data;
    logic [31:0] word;
    write = a_write;
    address = a_address;
    data = 64'(a_data);
    if (A_BIST_EN == 1'b1) begin
      bist_port_fault(number, address, write, data);
    end
    if (a_enable == 1'b1 && write == 1'b1) begin
      word = (memory[address] & ~a_mask) | (data[31:0] & a_mask);
      memory[address] <= word;
      couple(address, memory[address], word);
      if (a_read == 1'b1) begin
        read_a <= word;
      end
    end else if (a_enable == 1'b1 && a_read == 1'b1) begin
      read_a <= memory[address];
    end
  end

  // Port B, with the faults of the read data
  always @(posedge b_clock) begin
    logic [31:0] word;
    if (b_enable == 1'b1 && b_write == 1'b1) begin
      word = (memory[b_address] & ~b_mask) | (b_data & b_mask);
      memory[b_address] <= word;
      couple(b_address, memory[b_address], word);
      if (b_read == 1'b1) begin
        read_b <= 32'(read_fault(number, 64'(word)));
      end
    end else if (b_enable == 1'b1 && b_read == 1'b1) begin
      read_b <= 32'(read_fault(number, 64'(memory[b_address])));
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
  bit  split_reported = 1'b0;
  int  census_seen = 0;

  task automatic check_operation(input bit port_a, input bit port_b);
    int background;
    int element;
    int address;
    bit write;
    bit inverted;
    logic [31:0] word;
    if (next_operation >= OPERATIONS) begin
      rule_error(number, "operation after the last of the test");
      next_operation = -2;
      return;
    end
    march_operation(next_operation, background, element, address, write, inverted);
    word = operation_word(next_operation)[31:0];
    if (next_operation == 0 && edges != rise_edge + 1) begin
      rule_error(number, $sformatf("the first operation comes %0d clocks after BIST_EN rises, not 1",
                                   edges - rise_edge));
      next_operation = -2;
    end else if (next_operation > 0 && edges != last_operation_edge + operation_gap(next_operation)) begin
      rule_error(number, $sformatf("%s comes %0d clocks after the last, not %0d", describe(next_operation),
                                   edges - last_operation_edge, operation_gap(next_operation)));
      next_operation = -2;
    end else if (write && !(port_a && !port_b && A_BIST_WEN === 1'b1 && A_BIST_REN === 1'b0)) begin
      rule_error(number, $sformatf("%s is not a write on port A", describe(next_operation)));
      next_operation = -2;
    end else if (!write && !(port_b && !port_a && B_BIST_REN === 1'b1 && B_BIST_WEN === 1'b0)) begin
      rule_error(number, $sformatf("%s is not a read on port B", describe(next_operation)));
      next_operation = -2;
    end else if (write && (A_BIST_ADDR !== address[7:0] || A_BIST_DIN !== word || A_BIST_BM !== '1)) begin
      rule_error(number, $sformatf("%s writes 0x%08h with mask 0x%08h at %0d, expected 0x%08h",
                                   describe(next_operation), A_BIST_DIN, A_BIST_BM, A_BIST_ADDR, word));
      next_operation = -2;
    end else if (!write && B_BIST_ADDR !== address[7:0]) begin
      rule_error(number, $sformatf("%s reads at %0d", describe(next_operation), B_BIST_ADDR));
      next_operation = -2;
    end else begin
      next_operation = next_operation + 1;
      last_operation_edge = edges;
      operations[number] = next_operation;
    end
  endtask

  always @(posedge A_CLK) begin
    bit bist;
    bit port_a;
    bit port_b;
    bit active;
    bit functional;
    if (number >= 0) begin
      edges = edges + 1;
      bist = A_BIST_EN === 1'b1 && B_BIST_EN === 1'b1;
      port_a = A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1);
      port_b = B_BIST_MEN === 1'b1 && (B_BIST_WEN === 1'b1 || B_BIST_REN === 1'b1);
      functional = A_MEN === 1'b1 || B_MEN === 1'b1;
      active = functional || A_BIST_MEN === 1'b1 || B_BIST_MEN === 1'b1;

      // Check the pins that the test leaves alone
      if (!in_reset && (A_BIST_REN !== 1'b0 || B_BIST_WEN !== 1'b0 || B_BIST_DIN !== '0)) begin
        rule_error(number, "A_BIST_REN, B_BIST_WEN or B_BIST_DIN is not 0");
      end
      if (A_DLY !== 1'b1 || B_DLY !== 1'b1) begin
        rule_error(number, "A_DLY or B_DLY is not 1");
      end
      if (!in_reset && A_BIST_EN !== B_BIST_EN && !split_reported) begin
        rule_error(number, "A_BIST_EN and B_BIST_EN differ");
        split_reported = 1'b1;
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

      // Start or end a test, with no operation in the clock before and after BIST_EN changes
      if (bist && !bist_before) begin
        if (active || active_before) begin
          rule_error(number, "a memory enable is high next to the rise of BIST_EN");
        end
        next_operation = 0;
        operations[number] = 0;
        split_reported = 1'b0;
        rise_edge = edges;
        rise_ns[number] = $realtime / 1ns;
        last_rise_ns = $realtime / 1ns;
        rises = rises + 1;
      end else if (!bist && bist_before) begin
        if (next_operation == OPERATIONS) begin
          if (active || active_before) begin
            rule_error(number, "a memory enable is high next to the fall of BIST_EN");
          end
          if (edges != last_operation_edge + 2) begin
            rule_error(number, $sformatf("BIST_EN falls %0d clocks after the last operation, not 2",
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
        if (port_a || port_b) begin
          check_operation(port_a, port_b);
        end else if (next_operation > 0 && next_operation < OPERATIONS
                     && edges >= last_operation_edge + operation_gap(next_operation)) begin
          rule_error(number, $sformatf("no operation where operation %0d is due", next_operation));
          next_operation = -2;
        end else if (A_BIST_MEN !== 1'b0 || B_BIST_MEN !== 1'b0) begin
          rule_error(number, "a BIST enable is high in a clock without an operation");
          next_operation = -2;
        end
      end else if (!in_reset && !bist && (port_a || port_b) && (A_BIST_EN === 1'b1 || B_BIST_EN === 1'b1)) begin
        rule_error(number, "a BIST operation with only one BIST_EN high");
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

  // Check that the BIST clocks are the clock of the memory while a test runs
  always @(posedge A_CLK) begin
    #(1ps);
    if (number >= 0 && !in_reset && A_BIST_EN === 1'b1
        && (A_BIST_CLK !== 1'b1 || B_BIST_CLK !== 1'b1 || B_CLK !== 1'b1)) begin
      rule_error(number, "A_BIST_CLK, B_BIST_CLK or B_CLK is not on the clock of A_CLK");
    end
  end

endmodule
