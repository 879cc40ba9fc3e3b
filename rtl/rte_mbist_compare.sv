// Memory test compare stage
module rte_mbist_compare #(
  parameter int WIDTH = 32,
  parameter int PORTS = 2
) (
  input  logic             clk,
  input  logic             test_clk,
  input  logic             test_clock_enable,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic             test_select,
  input  logic             test_clear,
  input  logic             test_block,
  input  logic             test_bist_enable,
  input  logic             test_valid,
  input  logic             test_write,
  input  logic [7:0]       test_address,
  input  logic             test_polarity,
  input  logic [2:0]       test_background,
  input  logic [WIDTH-1:0] read_data,
  output logic             block,
  output logic             bist_enable,
  output logic             port_a_enable,
  output logic             port_a_write,
  output logic             port_a_read,
  output logic             port_b_enable,
  output logic             port_b_read,
  output logic [7:0]       bist_address,
  output logic [WIDTH-1:0] bist_data,
  output logic             fail,
  input  logic             result_load,
  input  logic             result_select,
  input  logic             result_high,
  input  logic [31:0]      result_in,
  output logic [31:0]      result_out,
  output logic             operation_clk
);

  logic             bist_enable_kept;
  logic             write_enable;
  logic             read_enable;
  logic             polarity;
  logic [2:0]       background;
  logic [1:0]       read_pending;
  logic [1:0]       pending_polarity;
  logic [1:0][2:0]  pending_background;
  logic [1:0]       pending_odd;
  logic             comparing;
  logic [WIDTH-1:0] word;
  logic [WIDTH-1:0] compared_data;
  logic [WIDTH-1:0] difference;
  logic             capture;
  logic             bits_enable;
  logic [WIDTH-1:0] bits_kept;
  logic             operation_enable;
  logic             result_enable;
  logic             select_kept;
  logic             high_kept;
  logic             result_clk;
  logic             bits_clk;

  // Background word: bit i is the inverse of bit b of i, alternated by address for the checkerboard
  function automatic logic [WIDTH-1:0] pattern(input logic [2:0] number, input logic odd, input logic invert);
    logic [WIDTH-1:0] bits;
    for (int i = 0; i < WIDTH; i++) begin
      bits[i] = (number < 3'd6) && (((i >> number) & 1) == 0);
    end
    if ((number == 3'd0) && odd) begin
      bits = ~bits;
    end
    if (invert) begin
      bits = ~bits;
    end
    return bits;
  endfunction

  // Clock the operation registers while this memory is under test
  assign operation_enable = (test_block && test_select) || block;

  rte_clock_gate u_operation_gate (
    .clk         (test_clk),
    .rst_n       (rst_n),
    .enable      (operation_enable),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  // Register the broadcast beside the memory
  always_ff @(posedge operation_clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= 1'b0;
      bist_enable_kept <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      block <= test_block && test_select;
      bist_enable_kept <= test_bist_enable && test_select;
      write_enable <= test_valid && test_write && test_select;
      read_enable <= test_valid && !test_write && test_select;
    end
  end

  always_ff @(posedge operation_clk) begin
    bist_address <= test_address;
    polarity <= test_polarity;
    background <= test_background;
  end

  // Keep BIST_EN low in scan, where its register is part of a chain
  assign bist_enable = bist_enable_kept && !scan_mode;

  // Form one word, the expected one while a read waits for its compare and else the one to write
  // A compare is due two clocks after a read, when the test drives a read or nothing, so the word is free for it. The
  // controller leaves two clocks between backgrounds, where a write would otherwise meet the last reads' compares.
  assign comparing = read_pending[1];
  assign word = pattern(comparing ? pending_background[1] : background, comparing ? pending_odd[1] : bist_address[0],
                        comparing ? pending_polarity[1] : polarity);

  // Drive the BIST inputs, writes on port A and reads on port B of a two-port memory
  assign bist_data = word;

  if (PORTS == 2) begin : g_two_ports
    assign port_a_enable = write_enable;
    assign port_a_write = write_enable;
    assign port_a_read = 1'b0;
    assign port_b_enable = read_enable;
    assign port_b_read = read_enable;
  end else begin : g_one_port
    assign port_a_enable = write_enable || read_enable;
    assign port_a_write = write_enable;
    assign port_a_read = read_enable;
    assign port_b_enable = 1'b0;
    assign port_b_read = 1'b0;
  end

  // Delay what forms the expected word to the wrapper's read register, two clocks after the memory pins
  always_ff @(posedge operation_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'd0;
    end else begin
      read_pending <= {read_pending[0], read_enable};
    end
  end

  always_ff @(posedge operation_clk) begin
    pending_polarity <= {pending_polarity[0], polarity};
    pending_background <= {pending_background[0], background};
    pending_odd <= {pending_odd[0], bist_address[0]};
  end

  // Compare the read register with the expected word and keep the first failing bits
  // Pass the read register to the compare only in a compare clock
  // The read register follows every functional read of the memory, and the compare logic behind it would switch
  // with each one. Held at zero, it leaves the difference at the word, which the idle stage keeps still.
  assign compared_data = comparing ? read_data : '0;
  assign difference = compared_data ^ word;
  assign capture = read_pending[1] && (difference != '0) && !fail;

  // The result registers' gate opens in every compare clock, and fail loads on the capture within it, so that the
  // compare's depth is before registers alone, and before no gate
  assign result_enable = test_clear || comparing || result_load;

  rte_clock_gate u_result_gate (
    .clk         (test_clk),
    .rst_n       (rst_n),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (test_clear) begin
      fail <= 1'b0;
    end else if (capture) begin
      fail <= 1'b1;
    end
  end

  // Load the failing bits through a gate of their own, open in each compare clock up to the first failure
  // The bits follow each compare's difference, which is zero until the first failure, and keep that failure's bits,
  // since fail closes the gate after it. The gate's enable comes from registers alone: the compare's depth, from the
  // read register through the word's difference and its reduction, is then before registers, whose clock comes later
  // than the gate's, and not before the gate.
  assign bits_enable = comparing && !fail;

  rte_clock_gate u_bits_gate (
    .clk         (test_clk),
    .rst_n       (rst_n),
    .enable      (bits_enable),
    .test_enable (scan_en),
    .gated_clk   (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    bits_kept <= difference;
  end

  // Keep the register file's choice of word beside the bits, so that the chain starts from registers here
  // The choice holds only for a stage that has failed, so that the chain's gates read registers of this stage alone.
  // A read decoded in the clock of the first failure reads zero, the old value (Wrangel-RTE interface, Requests that
  // meet).
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_kept <= 1'b0;
      high_kept <= 1'b0;
    end else if (result_load) begin
      select_kept <= result_select && fail;
      high_kept <= result_high;
    end
  end

  // Pass the selected word of the failing bits down the strip's chain, zero where nothing failed
  always_comb begin
    result_out = result_in;
    if (select_kept) begin
      if (!high_kept) begin
        result_out = result_in | bits_kept[31:0];
      end else if (WIDTH > 32) begin
        result_out = result_in | 32'(bits_kept >> 32);
      end
    end
  end

  // Check that the closed gates hold their registers
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !operation_enable
    |=> $stable({block, bist_enable_kept, write_enable, read_enable, read_pending}));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !result_enable
    |=> $stable({fail, select_kept, high_kept}));
  assert property (@(posedge clk) disable iff (!rst_n || scan_en) !bits_enable |=> $stable(bits_kept));

  // Check that the strip's gate, ahead of this stage's gates, is open whenever one of them is
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    (operation_enable || result_enable || bits_enable) |-> test_clock_enable);

  // Check that the bits take the first failure's difference in the clock after it
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode) capture |=> (bits_kept === $past(difference)));

  // Check that no write meets a compare, which shares the word
  assert property (@(posedge clk) disable iff (!rst_n || scan_mode) !(comparing && write_enable));

endmodule
