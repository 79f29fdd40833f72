// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime PERIOD = 0.709;
  localparam realtime SKEW = 0.1;
  localparam int WORDS = 4096;
  localparam int WATCHDOG_CYCLES = 2000;

  // Clocks, csr_clk rising with every other clk edge
  logic clk = 1'b0;
  logic csr_clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;
  always #(PERIOD) csr_clk = !csr_clk;

  // Ports
  logic        rst_n;
  logic        csr_rst_n;
  logic        cam_tvalid;
  logic        cam_tlast;
  logic        cam_tuser;
  logic        cam_tready;
  logic [79:0] cam_tdata;
  logic        rnd_tvalid;
  logic        rnd_tlast;
  logic        rnd_tuser;
  logic        rnd_tready;
  logic [95:0] rnd_tdata;
  logic        out_tvalid;
  logic        out_tlast;
  logic        out_tuser;
  logic        out_tready;
  logic [47:0] out_tdata;
  logic        csr_awvalid;
  logic        csr_awready;
  logic [11:0] csr_awaddr;
  logic [2:0]  csr_awprot;
  logic        csr_wvalid;
  logic        csr_wready;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  logic        csr_bvalid;
  logic        csr_bready;
  logic [1:0]  csr_bresp;
  logic        csr_arvalid;
  logic        csr_arready;
  logic [11:0] csr_araddr;
  logic [2:0]  csr_arprot;
  logic        csr_rvalid;
  logic        csr_rready;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  occlusion_blender dut (.*);

  // Count unknown outputs once the check is armed
  bit armed = 1'b0;
  int unknowns = 0;

  task automatic flag(input string name, input bit unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("xcheck: %s is unknown at %0.3f ns", name, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      flag("cam_tready", $isunknown(cam_tready));
      flag("rnd_tready", $isunknown(rnd_tready));
      flag("out_tvalid", $isunknown(out_tvalid));
      flag("out_tlast", $isunknown(out_tlast));
      flag("out_tuser", $isunknown(out_tuser));
      flag("csr_awready", $isunknown(csr_awready));
      flag("csr_wready", $isunknown(csr_wready));
      flag("csr_bvalid", $isunknown(csr_bvalid));
      flag("csr_arready", $isunknown(csr_arready));
      flag("csr_rvalid", $isunknown(csr_rvalid));
      flag("csr_bresp", $isunknown(csr_bresp));
      flag("csr_rresp", $isunknown(csr_rresp));
      flag("scan_out", $isunknown(scan_out));
      flag("out_tdata while out_tvalid", out_tvalid === 1'b1 && $isunknown(out_tdata));
      flag("csr_rdata while csr_rvalid", csr_rvalid === 1'b1 && $isunknown(csr_rdata));
    end
  end

  // Read the first stripe of the case
  logic [83:0]  cam_words [WORDS];
  logic [99:0]  rnd_words [WORDS];
  logic [51:0]  out_words [WORDS];
  logic [59:0]  csr_words [WORDS];
  string        cases;
  int           beats;
  int           expected_beats;
  int           writes;

  function automatic int stripe_length(input logic [WORDS-1:0] marker, input logic [WORDS-1:0] tuser);
    stripe_length = 0;
    while (stripe_length < WORDS && marker[stripe_length] && !(stripe_length > 0 && tuser[stripe_length])) begin
      stripe_length++;
    end
  endfunction

  task automatic read_case();
    logic [WORDS-1:0] marker;
    logic [WORDS-1:0] tuser;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/resets";
    end
    foreach (cam_words[index]) begin
      cam_words[index] = '0;
      rnd_words[index] = '0;
      out_words[index] = '0;
      csr_words[index] = '0;
    end
    $readmemh({cases, "/cam.hex"}, cam_words);
    $readmemh({cases, "/rnd.hex"}, rnd_words);
    $readmemh({cases, "/out.hex"}, out_words);
    $readmemh({cases, "/csr.hex"}, csr_words);
    foreach (cam_words[index]) begin
      marker[index] = cam_words[index][82];
      tuser[index] = cam_words[index][81];
    end
    beats = stripe_length(marker, tuser);
    foreach (out_words[index]) begin
      marker[index] = out_words[index][50];
      tuser[index] = out_words[index][49];
    end
    expected_beats = stripe_length(marker, tuser);
    writes = 0;
    while (writes < WORDS && csr_words[writes][56] && csr_words[writes][55:44] == 12'd0) begin
      writes++;
    end
    $display("xcheck: %s, first stripe of %0d beats, %0d output beats, %0d register writes", cases, beats,
             expected_beats, writes);
    if (beats == 0 || expected_beats == 0 || writes == 0) begin
      $display("xcheck: the case holds no stripe");
      $display("XCHECK FAIL");
      $fatal(1);
    end
  endtask

  // Register access, data left unknown outside its handshake
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    @(posedge csr_clk);
    #(SKEW);
    csr_awvalid = 1'b1;
    csr_awaddr = address;
    csr_awprot = 3'b000;
    csr_wvalid = 1'b1;
    csr_wdata = data;
    csr_wstrb = 4'hf;
    fork
      begin
        do @(posedge csr_clk); while (!csr_awready);
        #(SKEW);
        csr_awvalid = 1'b0;
        csr_awaddr = 'x;
        csr_awprot = 'x;
      end
      begin
        do @(posedge csr_clk); while (!csr_wready);
        #(SKEW);
        csr_wvalid = 1'b0;
        csr_wdata = 'x;
        csr_wstrb = 'x;
      end
    join
    csr_bready = 1'b1;
    do @(posedge csr_clk); while (!csr_bvalid);
    #(SKEW);
    csr_bready = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge csr_clk);
    #(SKEW);
    csr_arvalid = 1'b1;
    csr_araddr = address;
    csr_arprot = 3'b000;
    do @(posedge csr_clk); while (!csr_arready);
    #(SKEW);
    csr_arvalid = 1'b0;
    csr_araddr = 'x;
    csr_arprot = 'x;
    csr_rready = 1'b1;
    do @(posedge csr_clk); while (!csr_rvalid);
    data = csr_rdata;
    response = csr_rresp;
    #(SKEW);
    csr_rready = 1'b0;
  endtask

  // Present the stripe on both inputs with bubbles
  task automatic send_camera();
    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(3) == 0) begin
        @(posedge clk);
      end
      #(SKEW);
      cam_tvalid = 1'b1;
      {cam_tuser, cam_tlast, cam_tdata} = cam_words[beat][81:0];
      do @(posedge clk); while (!cam_tready);
      #(SKEW);
      cam_tvalid = 1'b0;
      cam_tuser = 'x;
      cam_tlast = 'x;
      cam_tdata = 'x;
    end
  endtask

  task automatic send_rendered();
    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(3) == 0) begin
        @(posedge clk);
      end
      #(SKEW);
      rnd_tvalid = 1'b1;
      {rnd_tuser, rnd_tlast, rnd_tdata} = rnd_words[beat][97:0];
      do @(posedge clk); while (!rnd_tready);
      #(SKEW);
      rnd_tvalid = 1'b0;
      rnd_tuser = 'x;
      rnd_tlast = 'x;
      rnd_tdata = 'x;
    end
  endtask

  // Count output beats and stall the output now and then
  int received = 0;

  always @(posedge clk) begin
    if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
      received++;
    end
  end

  task automatic drive_ready();
    while (1) begin
      @(posedge clk);
      #(SKEW);
      out_tready = $urandom_range(7) != 0;
    end
  endtask

  // Stop a run that hangs
  int cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (cycles == WATCHDOG_CYCLES) begin
      $display("xcheck: watchdog after %0d cycles, %0d of %0d output beats", cycles, received, expected_beats);
      $display("XCHECK FAIL");
      $fatal(1);
    end
  end

  initial begin
    logic [31:0] data;
    logic [1:0]  response;

    read_case();
    void'($urandom(1));

    // Start in reset with every other input unknown, scan off
    scan_en = 1'b0;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    {cam_tvalid, cam_tlast, cam_tuser, cam_tdata} = 'x;
    {rnd_tvalid, rnd_tlast, rnd_tuser, rnd_tdata} = 'x;
    out_tready = 'x;
    {csr_awvalid, csr_awaddr, csr_awprot, csr_wvalid, csr_wdata, csr_wstrb, csr_bready} = 'x;
    {csr_arvalid, csr_araddr, csr_arprot, csr_rready} = 'x;
    scan_in = 'x;
    $display("xcheck: resets applied at %0.3f ns", $realtime);

    // Arm the check once both domains are in reset
    repeat (3) @(posedge csr_clk);
    #(SKEW);
    armed = 1'b1;
    $display("xcheck: check armed at %0.3f ns", $realtime);
    repeat (4) @(posedge csr_clk);

    // Settle the handshake inputs shortly before the release
    #(SKEW);
    cam_tvalid = 1'b0;
    rnd_tvalid = 1'b0;
    out_tready = 1'b1;
    csr_awvalid = 1'b0;
    csr_wvalid = 1'b0;
    csr_bready = 1'b0;
    csr_arvalid = 1'b0;
    csr_rready = 1'b0;
    repeat (2) @(posedge csr_clk);
    #(SKEW);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    $display("xcheck: resets released at %0.3f ns", $realtime);
    repeat (4) @(posedge csr_clk);

    // Set up the stripe and read the registers back
    for (int index = 0; index < writes; index++) begin
      write_register(csr_words[index][43:32], csr_words[index][31:0]);
    end
    read_register(12'h008, data, response);
    $display("xcheck: %0d registers written, GEOMETRY reads %h (response %b)", writes, data, response);
    read_register(12'h7fc, data, response);
    $display("xcheck: unmapped read gives %h (response %b)", data, response);

    // Run the stripe through the pipeline
    fork : stall
      drive_ready();
    join_none
    fork
      send_camera();
      send_rendered();
    join
    $display("xcheck: stripe presented at %0.3f ns", $realtime);
    wait (received == expected_beats);
    repeat (20) @(posedge clk);
    disable stall;
    #(SKEW);
    out_tready = 1'b1;
    read_register(12'h004, data, response);
    $display("xcheck: %0d output beats, STATUS reads %h after %0d cycles", received, data, cycles);

    if (unknowns == 0 && received == expected_beats && data[0] == 1'b0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("xcheck: %0d unknown output samples", unknowns);
    $display("XCHECK FAIL");
    $fatal(1);
  end

endmodule
