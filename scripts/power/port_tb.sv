`timescale 1ns/1ps

// Port activity dump around the testbench: the block's top-level signals over the whole run

module port_tb;

  occlusion_blender_tb bench ();

  string dump_file;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(1, bench.dut);
    end
  end

endmodule
