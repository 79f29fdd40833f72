`timescale 1ns/1ps

// Scan shift testbench

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;
  localparam real HALF_PERIOD_NS = 5.0;

  logic        clk;
  logic        rst_n;
  logic        csr_clk;
  logic        csr_rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic [15:0] pattern [0:MAX_CYCLES-1];
  string       pattern_file;
  int          cycles;

  occlusion_blender dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .csr_clk     (csr_clk),
    .csr_rst_n   (csr_rst_n),
    .cam_tvalid  (1'b0),
    .cam_tlast   (1'b0),
    .cam_tuser   (1'b0),
    .cam_tready  (),
    .cam_tdata   (80'b0),
    .rnd_tvalid  (1'b0),
    .rnd_tlast   (1'b0),
    .rnd_tuser   (1'b0),
    .rnd_tready  (),
    .rnd_tdata   (96'b0),
    .out_tvalid  (),
    .out_tlast   (),
    .out_tuser   (),
    .out_tready  (1'b0),
    .out_tdata   (),
    .csr_awvalid (1'b0),
    .csr_awready (),
    .csr_awaddr  (12'b0),
    .csr_awprot  (3'b0),
    .csr_wvalid  (1'b0),
    .csr_wready  (),
    .csr_wdata   (32'b0),
    .csr_wstrb   (4'b0),
    .csr_bvalid  (),
    .csr_bready  (1'b0),
    .csr_bresp   (),
    .csr_arvalid (1'b0),
    .csr_arready (),
    .csr_araddr  (12'b0),
    .csr_arprot  (3'b0),
    .csr_rvalid  (),
    .csr_rready  (1'b0),
    .csr_rdata   (),
    .csr_rresp   (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    // Read the pattern, one word of 16 scan inputs a cycle
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR: +pattern=FILE and +cycles=N are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: +cycles=%0d is out of range", cycles);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    // Hold shift mode with both clocks low and both domains in reset
    clk = 1'b0;
    csr_clk = 1'b0;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = pattern[0];

    // Shift on aligned rising edges, and sample the outputs on each falling edge before the next word is driven
    for (int cycle = 1; cycle < cycles; cycle++) begin
      #(HALF_PERIOD_NS);
      clk = 1'b1;
      csr_clk = 1'b1;
      #(HALF_PERIOD_NS);
      clk = 1'b0;
      csr_clk = 1'b0;
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
      if (cycle % 500 == 0)
        $display("SCAN PROGRESS %0d of %0d cycles", cycle, cycles);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
