// Reset unknown-state testbench
`timescale 1ns / 1ps
module reset_xcheck_tb;

  localparam real CLK_PERIOD = 7.518;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;
  localparam logic [15:0] ADDRESSES [23] = '{
    16'h0000, 16'h0004, 16'h0008, 16'h000c, 16'h0010, 16'h0014, 16'h0018, 16'h001c, 16'h0020, 16'h0024, 16'h0028,
    16'h0100, 16'h0104, 16'h0108, 16'h010c, 16'h0110, 16'h0114, 16'h0118, 16'h1080, 16'h1180, 16'h1280, 16'h1380,
    16'h0030
  };

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        dac_frame = 1'b0;
  logic [7:0]  dac_mute = '0;
  logic [47:0] dac_data;
  logic        dac_strobe;
  logic [10:0] scan_out;
  logic        checking = 1'b0;
  string       names [6] = '{"apb_pready", "apb_pslverr", "apb_prdata", "dac_strobe", "dac_data", "scan_out"};
  realtime     first_unknown [6];
  int          samples;
  int          failed;

  wrangel_rte dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .stream_valid (1'b0),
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
    .dac_mute     (dac_mute),
    .dac_data     (dac_data),
    .dac_strobe   (dac_strobe),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (11'd0),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Start pclk at a phase that is no multiple of the clk period
  initial begin
    #3.1;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Sample the outputs between the edges of both clocks
  task automatic sample_outputs();
    logic unknown [6];
    unknown = '{$isunknown(apb_pready), $isunknown(apb_pslverr), $isunknown(apb_prdata), $isunknown(dac_strobe),
                $isunknown(dac_data), $isunknown(scan_out)};
    samples++;
    for (int i = 0; i < 6; i++) begin
      if (unknown[i] && first_unknown[i] < 0) begin
        first_unknown[i] = $realtime;
        $display("reset_xcheck: %s is unknown at %0.1f ns", names[i], $realtime);
      end
    end
  endtask

  always @(negedge clk) if (checking) sample_outputs();
  always @(negedge pclk) if (checking) sample_outputs();

  // Read one register over APB
  task automatic apb_read(input logic [15:0] address);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    $display("reset_xcheck: read 0x%04h gives 0x%08h%s", address, apb_prdata, apb_pslverr ? " with an error" : "");
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    foreach (first_unknown[i]) first_unknown[i] = -1.0;

    // Assert both resets for their minimum length, from before the first clock edge with every register unknown
    #1;
    $display("reset_xcheck: asserting rst_n and presetn at %0.1f ns for %0.0f ns", $realtime, RESET_LENGTH);
    rst_n = 1'b0;
    presetn = 1'b0;
    #RESET_LENGTH;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("reset_xcheck: released both resets at %0.1f ns", $realtime);

    // Stay idle
    repeat (64) @(posedge clk);

    // Read every register that has no memory behind it, and one unlisted address
    foreach (ADDRESSES[i]) apb_read(ADDRESSES[i]);

    // Send frame syncs without samples
    $display("reset_xcheck: dac_frame every fourth clock from %0.1f ns", $realtime);
    repeat (64) begin
      @(posedge clk);
      #1;
      dac_frame = 1'b1;
      @(posedge clk);
      #1;
      dac_frame = 1'b0;
      repeat (2) @(posedge clk);
    end

    // Report each output
    failed = 0;
    for (int i = 0; i < 6; i++) begin
      if (first_unknown[i] < 0) begin
        $display("PASS  %s known from the release on", names[i]);
      end else begin
        failed++;
        $display("FAIL  %s unknown from %0.1f ns", names[i], first_unknown[i]);
      end
    end
    if (failed) $error("reset_xcheck: %0d outputs unknown after reset", failed);
    else $display("reset_xcheck: no output unknown in %0d samples after reset", samples);
    $finish;
  end

endmodule
