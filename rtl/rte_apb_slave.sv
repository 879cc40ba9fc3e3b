// APB slave
module rte_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        port_presetn,
  input  logic        clk_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic [13:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic        setup;
  logic        blocked;
  logic        waiting;
  logic        acknowledge_seen;
  logic        aborted;
  logic        answered;
  logic        refused;
  logic        answer_error;
  logic [31:0] answer_rdata;

  // Wait for the acknowledge across the clocks
  rte_sync u_acknowledge_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  // Refuse transfers while either side is in reset
  assign setup = apb_psel && !apb_penable;
  assign blocked = !presetn || !clk_reset_n;
  assign aborted = waiting && !clk_reset_n;
  assign answered = waiting && request && acknowledge_seen;
  assign refused = !waiting && apb_psel && !apb_pready && blocked;

  // Raise the request once the payload is held and the last acknowledge has fallen
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else if (aborted || answered) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else if (waiting && !request && !acknowledge_seen) begin
      request <= 1'b1;
    end else if (!waiting && setup && !blocked) begin
      waiting <= 1'b1;
    end
  end

  // Hold the payload without reset until the acknowledge is seen
  always_ff @(posedge pclk) begin
    if (!waiting && setup) begin
      request_address <= apb_paddr[15:2];
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // Refuse, abort or answer the transfer
  // The ready is reset by the presetn port rather than by its synchronized copy, so that it can refuse a transfer
  // while the copy still holds the rest of the slave. Its release is not in step with pclk, and its input can be high
  // then: a transfer whose setup phase is sampled at the first pclk edge after presetn rises is refused at that edge.
  // Where presetn rises within the register's recovery or removal time of that edge, the ready can be metastable for
  // part of the cycle or rise one cycle later, when refused is still high. The master samples it only at the next
  // edge, and the refusal has loaded the error and zero data, so such a transfer ends with the error one cycle late.
  always_ff @(posedge pclk or negedge port_presetn) begin
    if (!port_presetn) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= refused || aborted || answered;
    end
  end

  always_ff @(posedge pclk) begin
    if (refused || aborted) begin
      answer_error <= 1'b1;
      answer_rdata <= 32'd0;
    end else if (answered) begin
      answer_error <= response_error;
      answer_rdata <= response_rdata;
    end
  end

  // Drive the response only with the ready
  assign apb_pslverr = apb_pready && answer_error;
  assign apb_prdata = apb_pready ? answer_rdata : 32'd0;

endmodule
