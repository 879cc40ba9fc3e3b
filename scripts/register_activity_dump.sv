// Register activity dump
`timescale 1ns/1ps

module register_activity_dump;

  logic steady;

  tb_wrangel_rte bench ();

  // Mark the bench's throughput window as the steady part
  assign steady = bench.u_monitor.measuring;

  // Dump the window flag and the design from time zero
  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path)) begin
      path = "register_activity.vcd";
    end
    $display("register_activity_dump: writing %s", path);
    $dumpfile(path);
    $dumpvars(1, register_activity_dump);
    $dumpvars(0, bench.dut);
  end

  // Give the end time, so that a cut waveform can be told from a whole one
  final begin
    $display("register_activity_dump: end at %0.3f ns", $realtime);
  end

endmodule
