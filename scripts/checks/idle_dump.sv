`timescale 1ns/1ps
// Bench wrapper that records the activity of the design from +dump_from_ns on
module idle_dump;

  rdc_cluster_tb bench ();

  string path;
  real from_ns = 0.0;

  initial begin
    if ($value$plusargs("dump_file=%s", path)) begin
      void'($value$plusargs("dump_from_ns=%f", from_ns));
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
