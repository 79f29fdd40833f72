`timescale 1ns/1ps

// Activity dump around the testbench

module power_tb;

  occlusion_blender_tb bench ();

  string dump_file;
  real   start_ns;
  real   end_ns;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)
          || end_ns <= start_ns) begin
        $display("POWER ERROR: +dump needs +dump_start_ns and a later +dump_end_ns");
        $finish;
      end

      // Dump the design alone over the window, then stop the run
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      $display("POWER DUMP START %0.3f", $realtime);
      #(end_ns - start_ns);
      $dumpflush;
      $display("POWER DUMP END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
