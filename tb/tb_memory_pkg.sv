// Memory models' faults and checks

package tb_memory_pkg;

  localparam int MEMORIES = 11;
  localparam int WORDS = 256;
  localparam int BACKGROUND_OPERATIONS = 2560;
  localparam int OPERATIONS = 7 * BACKGROUND_OPERATIONS;

  // Clocks without an operation after each background but the last
  localparam int IDLE_CLOCKS = 2;

  // Edges from the start to DONE, and from the start to the edge at which a memory first sees BIST_EN high
  localparam int TEST_LENGTH = 17939;
  localparam int RISE_EDGE = 4;

  // Fault kinds
  localparam int FAULT_NONE = 0;
  localparam int FAULT_READ_STUCK = 1;
  localparam int FAULT_ADDRESS_STUCK = 2;
  localparam int FAULT_WRITE_DROP = 3;
  localparam int FAULT_DATA_FOLLOW = 4;
  localparam int FAULT_READ_FOLLOW = 5;
  localparam int FAULT_COUPLING_SET = 6;
  localparam int FAULT_COUPLING_INVERT = 7;

  // Fault of one memory, set by the bench between tests
  int fault_kind = FAULT_NONE;
  int fault_memory = -1;
  int fault_bit = 0;
  int fault_other = 0;
  int fault_value = 0;
  int fault_address = 0;
  int fault_victim = 0;

  // rst_n as the bench drives it: the models judge the pins only outside it
  bit in_reset = 1'b1;

  // Counts kept by the memory models, indexed by memory number
  int operations [MEMORIES] = '{default: 0};
  int tests [MEMORIES] = '{default: 0};
  int aborts [MEMORIES] = '{default: 0};
  int rule_errors [MEMORIES] = '{default: 0};

  // Time of each memory's last rise of BIST_EN, and of the last rise at any memory
  real rise_ns [MEMORIES] = '{default: 0.0};
  real last_rise_ns = 0.0;
  int rises = 0;
  int unknown_models = 0;

  // Words that are not zero at the end of each memory's last whole test, and at a census that the bench asks for,
  // which each model answers at its next clock edge
  int end_nonzero [MEMORIES] = '{default: 0};
  int census_request = 0;
  int census_answer [MEMORIES] = '{default: 0};
  int nonzero_words [MEMORIES] = '{default: 0};

  // Memory number from an instance path: u_bank0 to u_bank7 are 0 to 7, u_waypoint0 to u_waypoint2 are 8 to 10
  function automatic int memory_number(input string path);
    for (int k = path.len() - 7; k >= 0; k--) begin
      if (path.substr(k, k + 5) == "u_bank" && path[k + 6] >= "0" && path[k + 6] <= "7") begin
        return path[k + 6] - "0";
      end
    end
    for (int k = path.len() - 11; k >= 0; k--) begin
      if (path.substr(k, k + 9) == "u_waypoint" && path[k + 10] >= "0" && path[k + 10] <= "2") begin
        return 8 + path[k + 10] - "0";
      end
    end
    return -1;
  endfunction

  // Operation of a test by its number: March C- over 256 words, one background after another
  function automatic void march_operation(input int number, output int background, output int element,
                                          output int address, output bit write, output bit inverted);
    int offset;
    int pair;
    int step;
    background = number / BACKGROUND_OPERATIONS;
    offset = number % BACKGROUND_OPERATIONS;
    if (offset < WORDS) begin
      element = 0;
      address = offset;
      write = 1'b1;
      inverted = 1'b0;
    end else if (offset < 9 * WORDS) begin
      pair = (offset - WORDS) / 2;
      element = 1 + pair / WORDS;
      step = pair % WORDS;
      address = (element == 3 || element == 4) ? WORDS - 1 - step : step;
      write = ((offset - WORDS) % 2) == 1;

      // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0
      inverted = (element == 1 || element == 3) ? write : !write;
    end else begin
      element = 5;
      address = offset - 9 * WORDS;
      write = 1'b0;
      inverted = 1'b0;
    end
  endfunction

  // Clocks from the operation before to this one, which is longer at the first of a background after the first
  function automatic int operation_gap(input int number);
    if (number > 0 && number % BACKGROUND_OPERATIONS == 0) begin
      return 1 + IDLE_CLOCKS;
    end
    return 1;
  endfunction

  function automatic logic [63:0] background_word(input int background, input int address);
    case (background)
      0: return address[0] ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
      1: return 64'h3333_3333_3333_3333;
      2: return 64'h0F0F_0F0F_0F0F_0F0F;
      3: return 64'h00FF_00FF_00FF_00FF;
      4: return 64'h0000_FFFF_0000_FFFF;
      5: return 64'h0000_0000_FFFF_FFFF;
      default: return 64'h0;
    endcase
  endfunction

  // Word that an operation writes or expects
  function automatic logic [63:0] operation_word(input int number);
    int background;
    int element;
    int address;
    bit write;
    bit inverted;
    march_operation(number, background, element, address, write, inverted);
    return inverted ? ~background_word(background, address) : background_word(background, address);
  endfunction

  function automatic string describe(input int number);
    int background;
    int element;
    int address;
    bit write;
    bit inverted;
    march_operation(number, background, element, address, write, inverted);
    return $sformatf("operation %0d (background %0d, element %0d, address %0d)", number, background, element,
                     address);
  endfunction

  function automatic bit faulty(input int memory);
    return fault_kind != FAULT_NONE && fault_memory == memory;
  endfunction

  // Apply a fault of the read data pins
  function automatic logic [63:0] read_fault(input int memory, input logic [63:0] word);
    logic [63:0] result;
    result = word;
    if (faulty(memory) && fault_kind == FAULT_READ_STUCK) begin
      result[fault_bit] = fault_value[0];
    end else if (faulty(memory) && fault_kind == FAULT_READ_FOLLOW) begin
      result[fault_bit] = word[fault_other];
    end
    return result;
  endfunction

  // Apply a fault of the BIST pins of a writing port to the operation that they carry
  function automatic void bist_port_fault(input int memory, inout logic [7:0] address, inout logic write,
                                          inout logic [63:0] data);
    if (!faulty(memory)) begin
      return;
    end
    if (fault_kind == FAULT_ADDRESS_STUCK) begin
      address[fault_bit] = fault_value[0];
    end else if (fault_kind == FAULT_WRITE_DROP && address == fault_address[7:0]) begin
      write = 1'b0;
    end else if (fault_kind == FAULT_DATA_FOLLOW) begin
      data[fault_bit] = data[fault_other];
    end
  endfunction

  // Count a broken rule of the memory test at a memory's pins
  function automatic void rule_error(input int memory, input string message);
    if (memory < 0) begin
      return;
    end
    rule_errors[memory] = rule_errors[memory] + 1;
    if (rule_errors[memory] <= 3) begin
      $display("tb: ERROR memory %0d: %s (t=%0.3f ns)", memory, message, $realtime / 1ns);
    end
  endfunction

  function automatic int total_rule_errors();
    int total;
    total = unknown_models;
    for (int m = 0; m < MEMORIES; m++) begin
      total = total + rule_errors[m];
    end
    return total;
  endfunction

endpackage
