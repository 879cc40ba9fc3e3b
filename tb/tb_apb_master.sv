// APB3 master for the testbench

module tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [15:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 400;

  typedef enum logic [1:0] {IDLE, SETUP, ACCESS} state_t;

  state_t      state = IDLE;
  int          request_count = 0;
  int          done_count = 0;
  logic        request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] response_data = '0;
  logic        response_error = 1'b0;
  logic        response_aborted = 1'b0;
  int          response_cycles = 0;
  int          wait_cycles = 0;
  int          errors = 0;
  bit          released = 1'b0;
  bit          clocked = 1'b0;

  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // Queue one transfer; it starts at the first pclk edge with presetn high
  task automatic post(input logic write, input logic [15:0] address, input logic [31:0] data);
    request_write = write;
    request_address = address;
    request_data = data;
    request_count = request_count + 1;
  endtask

  function automatic logic busy();
    return request_count != done_count;
  endfunction

  // Check that read data and error are zero while pready is low, from the end of the first reset on
  always @(posedge pclk) begin
    if (presetn === 1'b1) begin
      released <= 1'b1;
    end
    if (released && apb_pready !== 1'b1 && ({apb_pready, apb_pslverr} !== 2'b00 || apb_prdata !== '0)) begin
      errors = errors + 1;
      if (errors <= 3) begin
        $display("tb: ERROR apb_pready %b with apb_pslverr %b and apb_prdata 0x%08h", apb_pready, apb_pslverr,
                 apb_prdata);
      end
    end
  end

  // Check that apb_pready is held low while the presetn port is low, once the first pclk edge has passed. Look a
  // little after the falling edge, so that a reset asserted on that edge has acted.
  always @(negedge pclk) begin
    #(100ps);
    if (clocked && presetn === 1'b0 && apb_pready !== 1'b0) begin
      ready_error("in presetn");
    end
  end

  // Look again just after presetn falls, because the ready must drop at once and not at the next edge
  always @(negedge presetn) begin
    if (clocked) begin
      #(100ps);
      if (presetn === 1'b0 && apb_pready !== 1'b0) begin
        ready_error("after presetn falls");
      end
    end
  end

  always @(posedge pclk) begin
    clocked <= 1'b1;
  end

  task automatic ready_error(input string when);
    errors = errors + 1;
    if (errors <= 3) begin
      $display("tb: ERROR apb_pready %b %s (t=%0.3f ns)", apb_pready, when, $realtime / 1ns);
    end
  endtask

  // Drop the transfer at presetn, as a master in the same domain does
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      if (state != IDLE) begin
        response_aborted <= 1'b1;
        response_error <= 1'b0;
        response_data <= '0;
        response_cycles <= wait_cycles;
        done_count <= done_count + 1;
      end
      state <= IDLE;
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_count != done_count) begin
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= request_write;
            apb_paddr <= request_address;
            apb_pwdata <= request_write ? request_data : 32'h0;
            wait_cycles <= 0;
            state <= SETUP;
          end
        end
        SETUP: begin
          apb_penable <= 1'b1;
          wait_cycles <= 1;
          state <= ACCESS;
        end
        default: begin
          if ($isunknown({apb_pready, apb_pslverr})) begin
            errors = errors + 1;
            $display("tb: ERROR apb_pready or apb_pslverr unknown in a transfer to 0x%04h", apb_paddr);
            $display("BENCH FAIL");
            $error("APB response unknown");
          end
          if (apb_pready === 1'b1) begin
            response_data <= apb_prdata;
            response_error <= apb_pslverr;
            response_aborted <= 1'b0;
            response_cycles <= wait_cycles + 1;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            done_count <= done_count + 1;
            state <= IDLE;
          end else if (wait_cycles >= WAIT_LIMIT) begin
            errors = errors + 1;
            $display("tb: ERROR APB transfer to 0x%04h has no pready after %0d pclk cycles", apb_paddr, wait_cycles);
            $display("BENCH FAIL");
            $error("APB transfer hangs");
            response_aborted <= 1'b1;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            done_count <= done_count + 1;
            state <= IDLE;
          end else begin
            wait_cycles <= wait_cycles + 1;
          end
        end
      endcase
    end
  end

endmodule
