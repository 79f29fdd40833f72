// Occlusion blender testbench

`timescale 1ns/1ps

// Lane count of the build, the same define that sets the design's default
`ifndef OCCLUSION_BLENDER_LANES
`define OCCLUSION_BLENDER_LANES 2
`endif

// Cycle in which the first beat of a stripe is valid with the output FIFO empty. A configuration with a
// deeper pipeline sets it through the bench defines of its design description.
`ifndef OCCLUSION_BLENDER_OUTPUT_CYCLE
`define OCCLUSION_BLENDER_OUTPUT_CYCLE (`OCCLUSION_BLENDER_LANES == 2 ? 21 : 24)
`endif

module occlusion_blender_tb;

  // Bench sizes and limits. LANES follows the design through the define, since a bench may not
  // override the parameter.
  localparam int LANES = `OCCLUSION_BLENDER_LANES;
  localparam int BEAT_CYCLES = 2 / LANES;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_OUT = 16384;
  localparam int MAX_WRITES = 2048;
  localparam int MAX_STRIPES = 64;
  localparam int LATENCY_LIMIT = 24;
  localparam int DRAIN_CYCLES = 32;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int EDGE_LIMIT = 400000;
  localparam int MISMATCH_LIMIT = 5;
  localparam int IDLE_CYCLES = 1600;
  // At one lane a beat waits two more cycles in its skid buffer, and an output beat waits one
  // more cycle for its second pixel from the lane
  localparam int OUTPUT_CYCLE = `OCCLUSION_BLENDER_OUTPUT_CYCLE;
  localparam int HOLD_CYCLES = 6;
  // Bit 11 of the row count is first set in row 2,048
  localparam int TALL_ROWS = 2049;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] GEOMETRY = 12'h008;
  localparam logic [11:0] DEPTH = 12'h00C;
  localparam logic [11:0] FILTER = 12'h010;
  localparam logic [11:0] SPATIAL = 12'h040;
  localparam logic [11:0] RANGE = 12'h100;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0A04_0100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // STATUS busy bit
  localparam int BUSY = 0;

  // Input pacing and output ready policies
  localparam int PACE_STEADY = 0;
  localparam int PACE_RANDOM = 1;
  localparam int PACE_GAPS = 2;
  localparam int PACE_LOCKSTEP = 3;
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_RUNS = 2;

  // Error kinds placed by the bench
  localparam int KIND_PAIR = 1;
  localparam int KIND_GEOMETRY = 2;
  localparam int KIND_BOTH = 3;

  // Design ports
  logic        clk;
  logic        rst_n;
  logic        csr_clk;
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

  occlusion_blender dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .csr_clk     (csr_clk),
    .csr_rst_n   (csr_rst_n),
    .cam_tvalid  (cam_tvalid),
    .cam_tlast   (cam_tlast),
    .cam_tuser   (cam_tuser),
    .cam_tready  (cam_tready),
    .cam_tdata   (cam_tdata),
    .rnd_tvalid  (rnd_tvalid),
    .rnd_tlast   (rnd_tlast),
    .rnd_tuser   (rnd_tuser),
    .rnd_tready  (rnd_tready),
    .rnd_tdata   (rnd_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tuser   (out_tuser),
    .out_tready  (out_tready),
    .out_tdata   (out_tdata),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_awprot  (csr_awprot),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_arprot  (csr_arprot),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string test_name;
  string case_root;
  string extra_case;
  bit extra_playing = 1'b0;
  int    seed;
  real   period_ns;

  // Rising clk edges so far (csr_clk rises on the odd ones)
  int edge_count;

  // Case files
  logic [83:0] cam_file [MAX_BEATS];
  logic [99:0] rnd_file [MAX_BEATS];
  logic [51:0] out_file [MAX_OUT];
  logic [59:0] write_file [MAX_WRITES];
  logic [31:0] status_file [1];
  int cam_count;
  int rnd_count;
  int out_count;
  int write_count;
  bit status_known;
  logic [31:0] status_expected;

  // Stripe tables
  int stripe_count;
  int cam_start [MAX_STRIPES];
  int rnd_start [MAX_STRIPES];
  int stripe_row_beats [MAX_STRIPES];
  int stripe_rows [MAX_STRIPES];
  int out_start [MAX_STRIPES + 1];
  int out_stripe [MAX_OUT];
  int cam_stripe_at [MAX_BEATS];
  int rnd_stripe_at [MAX_BEATS];
  bit stripe_release [MAX_STRIPES];

  // Input driver state
  bit streams_on;
  int pace;
  int idle_percent;
  int cam_pos;
  int rnd_pos;
  int cam_gap;
  int rnd_gap;
  // Gap state of the camera (1) and rendered (2) streams
  int gap_countdown [1:2];
  int gap_length [1:2];
  bit cam_gap_seen [31];
  bit rnd_gap_seen [31];
  int long_gap_position;
  int long_gap_cycles;
  int present_from_edge;
  int cam_edge [MAX_BEATS];
  int rnd_edge [MAX_BEATS];
  real first_input_ns;

  // Input hold-off inside the stripes of the stall run
  bit stall_watch;
  int watched_beats;
  int cam_stall_cycles;
  int rnd_stall_cycles;

  // Error placement
  bit trial_hold;
  int hold_position;
  int flip_edge;
  int flip_kind;
  int cam_flip_pos;
  int rnd_flip_pos;
  int cam_flip_edge;
  int rnd_flip_edge;

  // Output checker state
  int ready_policy;
  int ready_low_percent;
  int ready_low_left;
  int ready_high_left;
  int ready_run_length;
  bit ready_run_seen [41];
  bit out_checks_on;
  int out_pos;
  int out_jump_edge;
  int out_jump_target;
  int ready_low_edge;
  int latency_max;
  int latency_count;
  int mismatch_count;
  real last_output_ns;
  bit hold_first_beats;
  int hold_count;

  // Reset windows, as clock edge numbers
  int core_window_first;
  int core_window_last;
  int csr_window_first;
  int csr_window_last;

  // Register interface state
  bit csr_checks_on;
  bit aw_pending;
  bit w_pending;
  bit ar_pending;
  bit b_seen;
  bit r_seen;
  int aw_edge;
  int w_edge;
  int ar_edge;
  int write_done_edge;
  int read_done_edge;
  int b_edge;
  int r_edge;
  logic [1:0]  b_held_resp;
  logic [33:0] r_held;
  logic [31:0] shadow [1024];

  // Bench progress
  bit main_ready = 1'b0;
  bit hook_busy = 1'b0;
  int hook_stripe;
  int progress_edge;
  int fail_count;
  longint unsigned random_state [4];

  //--------------------------------------------------------------------------
  // Verdict

  task automatic finish_bench();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d bench check(s) failed", fail_count);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    $display("[%0d] FAIL: %s", edge_count, message);
    fail_count++;
    finish_bench();
  endtask

  //--------------------------------------------------------------------------
  // Random numbers, one stream for each user so that runs repeat in any simulator

  function automatic int unsigned draw(input int user, input int unsigned limit);
    longint unsigned state;
    state = random_state[user];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[user] = state;
    return limit == 0 ? 0 : int'(state[47:16] % limit);
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(draw(3, 65536)), 16'(draw(3, 65536))};
  endfunction

  //--------------------------------------------------------------------------
  // Clocks

  initial begin : clocks
    real half_ns;
    longint toggle;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.709;
    half_ns = period_ns / 2.0;
    $display("[0] clk period %0.3f ns, csr_clk period %0.3f ns", period_ns, 2.0 * period_ns);
    edge_count = 0;
    clk = 1'b0;
    csr_clk = 1'b0;
    toggle = 0;

    // Toggle on an absolute grid so that rounding to 1 ps never accumulates
    forever begin
      toggle++;
      #(toggle * half_ns - $realtime);
      if (toggle % 2 == 1) begin
        edge_count = edge_count + 1;
        clk = 1'b1;
        csr_clk = !csr_clk;
      end else begin
        clk = 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Register model

  function automatic bit is_mapped(input logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    return word <= 4 || (word >= 16 && word < 41) || (word >= 64 && word < 80);
  endfunction

  function automatic logic [31:0] stored_geometry(input logic [31:0] value);
    int row_beats;
    int rows;
    row_beats = int'(value[8:0]);
    rows = int'(value[27:16]);
    if (row_beats < 5)
      row_beats = 5;
    if (row_beats > 256)
      row_beats = 256;
    if (rows == 0)
      rows = 1;
    return {4'b0, rows[11:0], 7'b0, row_beats[8:0]};
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    case (word)
      0: return 32'h0000_0001;
      1: return 32'h0000_0000;
      2: return 32'h0FFF_01FF;
      3: return 32'h000F_FFFF;
      4: return 32'h000F_0F07;
      default: return is_mapped(address) ? 32'h0000_00FF : 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int lane = 0; lane < 4; lane++)
      merged[lane*8 +: 8] = strobe[lane] ? data[lane*8 +: 8] : old[lane*8 +: 8];
    return merged;
  endfunction

  task automatic shadow_reset();
    for (int word = 0; word < 1024; word++)
      shadow[word] = 32'h0;
    shadow[GEOMETRY[11:2]] = GEOMETRY_RESET;
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    if (!is_mapped(address) || address[11:2] == STATUS[11:2])
      return;
    merged = merge_bytes(shadow[address[11:2]], data, strobe);
    if (address[11:2] == GEOMETRY[11:2])
      shadow[address[11:2]] = stored_geometry(merged);
    else
      shadow[address[11:2]] = merged & field_mask(address);
  endtask

  //--------------------------------------------------------------------------
  // Register interface transfers (each starts at the next csr_clk edge)

  // Drive a quarter period after the edge, because Verilator lets the design sample a value
  // that a process assigns right after resuming on that same edge
  task automatic leave_edge();
    #(period_ns / 4.0);
  endtask

  task automatic aw_send(input logic [11:0] address, input int delay);
    repeat (delay + 1) @(posedge csr_clk);
    leave_edge();
    csr_awvalid <= 1'b1;
    csr_awaddr <= address;
    csr_awprot <= 3'(draw(3, 8));
    do @(posedge csr_clk); while (csr_awready !== 1'b1);
    leave_edge();
    csr_awvalid <= 1'b0;
  endtask

  task automatic w_send(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    repeat (delay + 1) @(posedge csr_clk);
    leave_edge();
    csr_wvalid <= 1'b1;
    csr_wdata <= data;
    csr_wstrb <= strobe;
    do @(posedge csr_clk); while (csr_wready !== 1'b1);
    leave_edge();
    csr_wvalid <= 1'b0;
  endtask

  task automatic b_receive(output logic [1:0] response, input int delay);
    repeat (delay) @(posedge csr_clk);
    leave_edge();
    csr_bready <= 1'b1;
    do @(posedge csr_clk); while (csr_bvalid !== 1'b1);
    response = csr_bresp;
    leave_edge();
    csr_bready <= 1'b0;
  endtask

  task automatic ar_send(input logic [11:0] address, input int delay);
    repeat (delay + 1) @(posedge csr_clk);
    leave_edge();
    csr_arvalid <= 1'b1;
    csr_araddr <= address;
    csr_arprot <= 3'(draw(3, 8));
    do @(posedge csr_clk); while (csr_arready !== 1'b1);
    leave_edge();
    csr_arvalid <= 1'b0;
  endtask

  task automatic r_receive(output logic [31:0] data, output logic [1:0] response, input int delay);
    repeat (delay) @(posedge csr_clk);
    leave_edge();
    csr_rready <= 1'b1;
    do @(posedge csr_clk); while (csr_rvalid !== 1'b1);
    data = csr_rdata;
    response = csr_rresp;
    leave_edge();
    csr_rready <= 1'b0;
  endtask

  task automatic check_write_response(input logic [11:0] address, input logic [1:0] response);
    logic [1:0] wanted;
    wanted = is_mapped(address) ? OKAY : SLVERR;
    if (response !== wanted)
      fail($sformatf("write to 0x%03h gave response %b, expected %b", address, response, wanted));
  endtask

  task automatic check_read_response(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response);
    logic [1:0] wanted;
    wanted = is_mapped(address) ? OKAY : SLVERR;
    if (response !== wanted)
      fail($sformatf("read of 0x%03h gave response %b, expected %b", address, response, wanted));
    if (!is_mapped(address) && data !== 32'h0)
      fail($sformatf("read of unmapped 0x%03h returned 0x%08h, expected 0", address, data));
  endtask

  task automatic csr_write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    fork
      aw_send(address, 0);
      w_send(data, strobe, 0);
    join
    b_receive(response, 0);
    check_write_response(address, response);
    shadow_write(address, data, strobe);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
    csr_write_strobed(address, data, 4'hF);
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    ar_send(address, 0);
    r_receive(data, response, 0);
    check_read_response(address, data, response);
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    csr_read(address, data);
    if (data !== wanted)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, wanted));
  endtask

  // Compare the error flags, whatever busy reads
  task automatic status_expect(input logic [3:0] wanted, input string when);
    logic [31:0] data;
    csr_read(STATUS, data);
    if (data[31:1] !== {28'h0, wanted[3:1]})
      fail($sformatf("STATUS reads 0x%08h %s, expected flags %03b", data, when, wanted[3:1]));
  endtask

  //--------------------------------------------------------------------------
  // Register interface monitor

  always @(posedge csr_clk) begin : csr_monitor
    bit in_reset;
    in_reset = edge_count >= csr_window_first && edge_count <= csr_window_last;

    if (in_reset) begin
      if (csr_awready !== 1'b0 || csr_wready !== 1'b0 || csr_arready !== 1'b0 || csr_bvalid !== 1'b0 || csr_rvalid !== 1'b0)
        fail($sformatf("register interface ready or valid not low in csr_clk reset (aw %b w %b ar %b b %b r %b)",
                       csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid));
      aw_pending = 0;
      w_pending = 0;
      ar_pending = 0;
      b_seen = 0;
      r_seen = 0;
    end else if (csr_checks_on) begin
      if ($isunknown({csr_awready, csr_wready, csr_arready, csr_bvalid, csr_rvalid}))
        fail("register interface ready or valid is unknown");

      // Hold off new requests while one is open
      if (aw_pending && csr_awready)
        fail("awready high while a write is open");
      if (w_pending && csr_wready)
        fail("wready high while a write is open");
      if (ar_pending && csr_arready)
        fail("arready high while a read is open");

      // Check the write response and its timing
      if (csr_bvalid) begin
        if (!(aw_pending && w_pending)) begin
          fail("bvalid without a complete write");
        end else if (!b_seen) begin
          if (edge_count != (aw_edge > w_edge ? aw_edge : w_edge) + 4)
            fail($sformatf("write response at edge %0d, expected at %0d (write performed one csr_clk edge after AW and W are held)",
                           edge_count, (aw_edge > w_edge ? aw_edge : w_edge) + 4));
          b_seen = 1;
          b_held_resp = csr_bresp;
          write_done_edge = edge_count - 2;
        end else if (csr_bresp !== b_held_resp) begin
          fail("bresp changed while bvalid was held");
        end
        if (csr_bready) begin
          aw_pending = 0;
          w_pending = 0;
          b_seen = 0;
          b_edge = edge_count;
          progress_edge = edge_count;
        end
      end else if (b_seen) begin
        fail("bvalid fell before bready");
      end

      // Check the read response and its timing
      if (csr_rvalid) begin
        if (!ar_pending) begin
          fail("rvalid without a read");
        end else if (!r_seen) begin
          if (edge_count != ar_edge + 4)
            fail($sformatf("read data at edge %0d, expected at %0d (read performed one csr_clk edge after AR)", edge_count, ar_edge + 4));
          r_seen = 1;
          r_held = {csr_rresp, csr_rdata};
          read_done_edge = edge_count - 2;
        end else if ({csr_rresp, csr_rdata} !== r_held) begin
          fail("rdata or rresp changed while rvalid was held");
        end
        if (csr_rready) begin
          ar_pending = 0;
          r_seen = 0;
          r_edge = edge_count;
          progress_edge = edge_count;
        end
      end else if (r_seen) begin
        fail("rvalid fell before rready");
      end

      // Note new requests
      if (csr_awvalid && csr_awready) begin
        aw_pending = 1;
        aw_edge = edge_count;
        progress_edge = edge_count;
      end
      if (csr_wvalid && csr_wready) begin
        w_pending = 1;
        w_edge = edge_count;
        progress_edge = edge_count;
      end
      if (csr_arvalid && csr_arready) begin
        ar_pending = 1;
        ar_edge = edge_count;
        progress_edge = edge_count;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Input streams

  function automatic bit cam_may_present();
    int stripe;
    if (!streams_on || cam_pos >= cam_count || edge_count < present_from_edge)
      return 0;
    stripe = cam_stripe_at[cam_pos];
    return stripe < 0 || stripe_release[stripe];
  endfunction

  function automatic bit rnd_may_present();
    int stripe;
    if (!streams_on || rnd_pos >= rnd_count || edge_count < present_from_edge)
      return 0;
    stripe = rnd_stripe_at[rnd_pos];
    return stripe < 0 || stripe_release[stripe];
  endfunction

  // Choose the gap in front of the next beat of one stream
  // Keep the state in module arrays: Verilator, as the sign-off build runs it, lost writes made through
  // inout arguments here.
  function automatic int next_gap(input int user, input bit stripe_edge);
    int gap;
    gap = 0;
    if (pace == PACE_GAPS) begin
      gap_countdown[user]--;
      if (stripe_edge || gap_countdown[user] <= 0) begin
        gap = gap_length[user];
        gap_length[user] = gap_length[user] % 30 + 1;
        gap_countdown[user] = 2 + int'(draw(user, 12));
      end
    end
    return gap;
  endfunction

  always @(posedge clk) begin : input_driver
    bit cam_free;
    bit rnd_free;
    bit cam_go;
    bit rnd_go;
    bit flip_now;
    logic [83:0] cam_word;
    logic [99:0] rnd_word;

    // Count the cycles in which tready held a watched beat off
    if (stall_watch) begin
      if (cam_tvalid === 1'b1 && cam_tready !== 1'b1)
        cam_stall_cycles++;
      if (rnd_tvalid === 1'b1 && rnd_tready !== 1'b1)
        rnd_stall_cycles++;
    end

    // Record accepted beats
    if (cam_tvalid === 1'b1 && cam_tready === 1'b1) begin
      if (stall_watch)
        watched_beats++;
      cam_edge[cam_pos] = edge_count;
      if (cam_pos == cam_flip_pos)
        cam_flip_edge = edge_count;
      if (first_input_ns < 0.0)
        first_input_ns = $realtime;
      cam_pos++;
      progress_edge = edge_count;
      cam_gap = next_gap(1, cam_pos < cam_count && (cam_stripe_at[cam_pos] > 0 || cam_ends_stripe(cam_pos)));
      if (cam_gap > 0 && cam_gap <= 30)
        cam_gap_seen[cam_gap] = 1;
    end
    if (rnd_tvalid === 1'b1 && rnd_tready === 1'b1) begin
      rnd_edge[rnd_pos] = edge_count;
      if (rnd_pos == rnd_flip_pos)
        rnd_flip_edge = edge_count;
      if (first_input_ns < 0.0)
        first_input_ns = $realtime;
      rnd_pos++;
      progress_edge = edge_count;
      rnd_gap = next_gap(2, rnd_pos < rnd_count && (rnd_stripe_at[rnd_pos] > 0 || rnd_ends_stripe(rnd_pos)));
      if (rnd_gap > 0 && rnd_gap <= 30)
        rnd_gap_seen[rnd_gap] = 1;
      if (rnd_pos == long_gap_position)
        rnd_gap = long_gap_cycles;
    end

    // Decide the next beat of each stream
    cam_free = cam_tvalid !== 1'b1 || cam_tready === 1'b1;
    rnd_free = rnd_tvalid !== 1'b1 || rnd_tready === 1'b1;
    cam_go = 0;
    rnd_go = 0;
    flip_now = flip_edge == edge_count + 1;
    if (pace == PACE_LOCKSTEP) begin
      if (cam_free && rnd_free && cam_may_present() && rnd_may_present() && (!trial_hold || cam_pos < hold_position || flip_now)) begin
        cam_go = 1;
        rnd_go = 1;
      end
    end else begin
      if (cam_free) begin
        if (cam_gap > 0)
          cam_gap--;
        else if (cam_may_present())
          cam_go = pace != PACE_RANDOM || draw(1, 100) >= idle_percent;
      end
      if (rnd_free) begin
        if (rnd_gap > 0)
          rnd_gap--;
        else if (rnd_may_present())
          rnd_go = pace != PACE_RANDOM || draw(2, 100) >= idle_percent;
      end
    end

    // Present the chosen beats, with any planned flag flips
    if (cam_free) begin
      cam_word = cam_file[cam_pos];
      if (cam_go && flip_now) begin
        cam_word[80] = cam_word[80] ^ (flip_kind == KIND_GEOMETRY || flip_kind == KIND_BOTH);
        cam_flip_pos = cam_pos;
      end
      cam_tvalid <= cam_go;
      cam_tuser <= cam_go ? cam_word[81] : 1'b0;
      cam_tlast <= cam_go ? cam_word[80] : 1'b0;
      cam_tdata <= cam_go ? cam_word[79:0] : 80'h0;
    end
    if (rnd_free) begin
      rnd_word = rnd_file[rnd_pos];
      if (rnd_go && flip_now) begin
        rnd_word[96] = rnd_word[96] ^ (flip_kind == KIND_GEOMETRY || flip_kind == KIND_PAIR);
        rnd_flip_pos = rnd_pos;
      end
      rnd_tvalid <= rnd_go;
      rnd_tuser <= rnd_go ? rnd_word[97] : 1'b0;
      rnd_tlast <= rnd_go ? rnd_word[96] : 1'b0;
      rnd_tdata <= rnd_go ? rnd_word[95:0] : 96'h0;
    end

    // Watch the beats of a stripe from its fourth on, once the skid buffers have filled
    stall_watch = test_name == "stall" && in_stripe_body(cam_pos, cam_stripe_of(cam_pos), cam_start) &&
                  in_stripe_body(rnd_pos, rnd_stripe_of(rnd_pos), rnd_start);
  end

  function automatic bit in_stripe_body(input int position, input int stripe, input int start [MAX_STRIPES]);
    return stripe >= 0 && position >= start[stripe] + 3;
  endfunction

  // Hold each watched beat off through tready for BEAT_CYCLES - 1 cycles, and never longer
  assert property (@(posedge clk) stall_watch && cam_tvalid && cam_tready |=> cam_tready == (BEAT_CYCLES == 1))
    else $error("[%0d] cam_tready %b in the cycle after a watched camera beat, expected %b", edge_count, cam_tready, BEAT_CYCLES == 1);
  assert property (@(posedge clk) stall_watch && rnd_tvalid && rnd_tready |=> rnd_tready == (BEAT_CYCLES == 1))
    else $error("[%0d] rnd_tready %b in the cycle after a watched rendered beat, expected %b", edge_count, rnd_tready, BEAT_CYCLES == 1);
  assert property (@(posedge clk) stall_watch && cam_tvalid && !cam_tready |=> cam_tready)
    else $error("[%0d] cam_tready held a camera beat off for more than one cycle", edge_count);
  assert property (@(posedge clk) stall_watch && rnd_tvalid && !rnd_tready |=> rnd_tready)
    else $error("[%0d] rnd_tready held a rendered beat off for more than one cycle", edge_count);

  function automatic bit cam_ends_stripe(input int position);
    int stripe;
    stripe = position > 0 ? cam_stripe_of(position) : -1;
    return stripe >= 0 && position == cam_start[stripe] + stripe_row_beats[stripe] * stripe_rows[stripe] - 1;
  endfunction

  function automatic bit rnd_ends_stripe(input int position);
    int stripe;
    stripe = position > 0 ? rnd_stripe_of(position) : -1;
    return stripe >= 0 && position == rnd_start[stripe] + stripe_row_beats[stripe] * stripe_rows[stripe] - 1;
  endfunction

  function automatic int cam_stripe_of(input int position);
    for (int stripe = stripe_count - 1; stripe >= 0; stripe--)
      if (position >= cam_start[stripe])
        return position < cam_start[stripe] + stripe_row_beats[stripe] * stripe_rows[stripe] ? stripe : -1;
    return -1;
  endfunction

  function automatic int rnd_stripe_of(input int position);
    for (int stripe = stripe_count - 1; stripe >= 0; stripe--)
      if (position >= rnd_start[stripe])
        return position < rnd_start[stripe] + stripe_row_beats[stripe] * stripe_rows[stripe] ? stripe : -1;
    return -1;
  endfunction

  //--------------------------------------------------------------------------
  // Output stream and core reset window

  // Later handshake edge of the pair holding an output beat's bottom-right taps, or -1 before it
  function automatic int last_pair_edge(input int beat);
    int stripe;
    int local_beat;
    int per_row;
    int pair;
    stripe = out_stripe[beat];
    local_beat = beat - out_start[stripe];
    per_row = stripe_row_beats[stripe] - 4;
    pair = (local_beat / per_row + 4) * stripe_row_beats[stripe] + local_beat % per_row + 3;
    if (cam_edge[cam_start[stripe] + pair] < 0 || rnd_edge[rnd_start[stripe] + pair] < 0)
      return -1;
    return cam_edge[cam_start[stripe] + pair] > rnd_edge[rnd_start[stripe] + pair] ?
           cam_edge[cam_start[stripe] + pair] : rnd_edge[rnd_start[stripe] + pair];
  endfunction

  always @(posedge clk) begin : output_checker
    logic [49:0] seen;
    logic [49:0] wanted;
    int stripe;
    int local_beat;
    int per_row;
    int pair;
    int cam_index;
    int rnd_index;
    int input_edge;
    int latency;
    bit holding;

    if (edge_count >= core_window_first && edge_count <= core_window_last) begin
      if (cam_tready !== 1'b0 || rnd_tready !== 1'b0 || out_tvalid !== 1'b0)
        fail($sformatf("cam_tready %b, rnd_tready %b, out_tvalid %b in core reset, all must be low", cam_tready, rnd_tready, out_tvalid));
    end else if (out_checks_on) begin
      if ($isunknown({cam_tready, rnd_tready, out_tvalid}))
        fail($sformatf("cam_tready %b, rnd_tready %b, out_tvalid %b: unknown after reset", cam_tready, rnd_tready, out_tvalid));

      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        progress_edge = edge_count;
        last_output_ns = $realtime;
        seen = {out_tuser, out_tlast, out_tdata};
        if (out_pos >= out_count) begin
          fail($sformatf("output beat %0d is beyond the %0d expected ({tuser,tlast,tdata} = %013h)", out_pos, out_count, seen));
        end else begin
          wanted = out_file[out_pos][49:0];
          if (seen !== wanted) begin
            $display("[%0d] MISMATCH output beat %0d (stripe %0d): got {tuser,tlast,tdata} = %013h, expected %013h",
                     edge_count, out_pos, out_stripe[out_pos], seen, wanted);
            mismatch_count++;
            if (mismatch_count >= MISMATCH_LIMIT)
              fail($sformatf("%0d output mismatches", mismatch_count));
          end

          // Measure from the later handshake of the pair holding the bottom-right tap
          stripe = out_stripe[out_pos];
          local_beat = out_pos - out_start[stripe];
          per_row = stripe_row_beats[stripe] - 4;
          pair = (local_beat / per_row + 4) * stripe_row_beats[stripe] + local_beat % per_row + 3;
          cam_index = cam_start[stripe] + pair;
          rnd_index = rnd_start[stripe] + pair;
          if (cam_index >= cam_pos || rnd_index >= rnd_pos)
            fail($sformatf("output beat %0d left before its last input pair %0d was accepted", out_pos, pair));
          input_edge = cam_edge[cam_index] > rnd_edge[rnd_index] ? cam_edge[cam_index] : rnd_edge[rnd_index];
          latency = edge_count - input_edge - 1;

          // Skip beats with out_tready low shortly before their input, since the output FIFO may still be draining
          if (ready_low_edge < input_edge - DRAIN_CYCLES) begin
            latency_count++;
            if (latency > latency_max)
              latency_max = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("output beat %0d latency %0d cycles, limit %0d", out_pos, latency, LATENCY_LIMIT));
          end
        end
        out_pos++;
      end
    end
    if (out_tready !== 1'b1)
      ready_low_edge = edge_count;
    if (edge_count == out_jump_edge)
      out_pos = out_jump_target;

    // Hold out_tready low while the first beat of a stripe falls due. The FIFO is empty then, so
    // the beat must be valid in its output cycle without waiting for ready, and stay unchanged.
    holding = 0;
    if (hold_first_beats && out_checks_on && out_pos < out_count && out_pos == out_start[out_stripe[out_pos]]) begin
      input_edge = last_pair_edge(out_pos);
      if (input_edge >= 0 && edge_count <= input_edge + OUTPUT_CYCLE + 1 + HOLD_CYCLES) begin
        holding = 1;
        if (edge_count <= input_edge + OUTPUT_CYCLE && out_tvalid === 1'b1)
          fail($sformatf("first output beat %0d of stripe %0d valid in cycle %0d after its input, expected in cycle %0d",
                         out_pos, out_stripe[out_pos], edge_count - input_edge - 1, OUTPUT_CYCLE));
        if (edge_count >= input_edge + OUTPUT_CYCLE + 1) begin
          if (out_tvalid !== 1'b1)
            fail($sformatf("first output beat %0d of stripe %0d not valid in cycle %0d after its input with out_tready low",
                           out_pos, out_stripe[out_pos], edge_count - input_edge - 1));
          if ({out_tuser, out_tlast, out_tdata} !== out_file[out_pos][49:0])
            fail($sformatf("output beat %0d waiting for out_tready reads %013h, expected %013h",
                           out_pos, {out_tuser, out_tlast, out_tdata}, out_file[out_pos][49:0]));
          if (edge_count == input_edge + OUTPUT_CYCLE + 1 + HOLD_CYCLES) begin
            hold_count++;
            $display("[%0d] first beat of stripe %0d valid in cycle %0d with out_tready low", edge_count,
                     out_stripe[out_pos], OUTPUT_CYCLE);
          end
        end
      end
    end

    // Drive out_tready for the next cycle
    if (holding) begin
      out_tready <= 1'b0;
    end else begin
      case (ready_policy)
        READY_RANDOM: out_tready <= draw(0, 100) >= ready_low_percent;
        READY_RUNS: begin
          // Repeat a run length until it meets a waiting output beat, with short ready runs between
          if (ready_low_left == 0 && ready_high_left == 0) begin
            ready_low_left = ready_run_length;
            if (out_tvalid === 1'b1) begin
              ready_run_seen[ready_run_length] = 1;
              ready_run_length = ready_run_length % 40 + 1;
            end
            ready_high_left = 1 + int'(draw(0, 3));
          end
          if (ready_low_left > 0) begin
            ready_low_left--;
            out_tready <= 1'b0;
          end else begin
            ready_high_left--;
            out_tready <= 1'b1;
          end
        end
        default: out_tready <= 1'b1;
      endcase
    end
  end

  //--------------------------------------------------------------------------
  // Watchdog

  always @(posedge clk) begin : watchdog
    if (edge_count - progress_edge > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: no handshake for %0d cycles (cam %0d/%0d, rnd %0d/%0d, out %0d/%0d)",
                     WATCHDOG_CYCLES, cam_pos, cam_count, rnd_pos, rnd_count, out_pos, out_count));
    if (edge_count > EDGE_LIMIT)
      fail($sformatf("watchdog: run exceeds %0d cycles", EDGE_LIMIT));
  end

  //--------------------------------------------------------------------------
  // Case loading

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic clear_case();
    for (int i = 0; i < MAX_BEATS; i++) begin
      cam_file[i] = '0;
      rnd_file[i] = '0;
      cam_edge[i] = -1;
      rnd_edge[i] = -1;
      cam_stripe_at[i] = -1;
      rnd_stripe_at[i] = -1;
    end
    for (int i = 0; i < MAX_OUT; i++) begin
      out_file[i] = '0;
      out_stripe[i] = 0;
    end
    for (int i = 0; i < MAX_WRITES; i++)
      write_file[i] = '0;
    for (int i = 0; i < MAX_STRIPES; i++) begin
      stripe_release[i] = 0;
      cam_start[i] = 0;
      rnd_start[i] = 0;
      stripe_row_beats[i] = 0;
      stripe_rows[i] = 0;
      out_start[i] = 0;
    end
    out_start[MAX_STRIPES] = 0;
    status_file[0] = '0;
    cam_count = 0;
    rnd_count = 0;
    out_count = 0;
    write_count = 0;
    stripe_count = 0;
    status_known = 0;
    status_expected = 32'h0;
  endtask

  // Find the first tuser beat after the previous stripe
  function automatic int find_stripe_start(input bit rendered, input int from);
    int count;
    count = rendered ? rnd_count : cam_count;
    for (int i = from; i < count; i++)
      if (rendered ? rnd_file[i][97] : cam_file[i][81])
        return i;
    return -1;
  endfunction

  task automatic load_case(input string name);
    load_folder({case_root, "/", name}, name);
  endtask

  task automatic load_folder(input string folder, input string name);
    logic [31:0] geometry;
    int cam_next;
    int rnd_next;
    int length;
    int per_row;

    $display("[%0d] loading case %s", edge_count, folder);
    clear_case();

    require_file({folder, "/cam.hex"});
    require_file({folder, "/rnd.hex"});
    require_file({folder, "/out.hex"});
    $readmemh({folder, "/cam.hex"}, cam_file);
    $readmemh({folder, "/rnd.hex"}, rnd_file);
    $readmemh({folder, "/out.hex"}, out_file);
    if (file_exists({folder, "/csr.hex"}))
      $readmemh({folder, "/csr.hex"}, write_file);
    if (file_exists({folder, "/status.hex"})) begin
      $readmemh({folder, "/status.hex"}, status_file);
      status_known = 1;
      status_expected = status_file[0];
    end

    // Count the words up to the first without a marker
    while (cam_count < MAX_BEATS && cam_file[cam_count][82])
      cam_count++;
    while (rnd_count < MAX_BEATS && rnd_file[rnd_count][98])
      rnd_count++;
    while (out_count < MAX_OUT && out_file[out_count][50])
      out_count++;
    while (write_count < MAX_WRITES && write_file[write_count][56])
      write_count++;
    if (cam_count == 0 || rnd_count == 0)
      fail($sformatf("case %s has no input beats", name));
    if (cam_count == MAX_BEATS || rnd_count == MAX_BEATS || out_count == MAX_OUT)
      fail($sformatf("case %s is larger than the bench arrays", name));

    // Walk the stripes with the geometry in effect for each
    geometry = GEOMETRY_RESET;
    cam_next = 0;
    rnd_next = 0;
    for (int stripe = 0; stripe < MAX_STRIPES; stripe++) begin
      for (int i = 0; i < write_count; i++)
        if (int'(write_file[i][55:44]) == stripe && write_file[i][43:34] == GEOMETRY[11:2])
          geometry = stored_geometry(write_file[i][31:0]);
      cam_start[stripe] = find_stripe_start(0, cam_next);
      rnd_start[stripe] = find_stripe_start(1, rnd_next);
      if (cam_start[stripe] < 0 && rnd_start[stripe] < 0)
        break;
      if (cam_start[stripe] < 0 || rnd_start[stripe] < 0)
        fail($sformatf("case %s: stripe %0d starts in one input only", name, stripe));
      stripe_row_beats[stripe] = int'(geometry[8:0]);
      stripe_rows[stripe] = int'(geometry[27:16]);
      length = stripe_row_beats[stripe] * stripe_rows[stripe];
      if (cam_start[stripe] + length > cam_count || rnd_start[stripe] + length > rnd_count)
        fail($sformatf("case %s: stripe %0d of %0d beats runs past the end of an input", name, stripe, length));
      cam_stripe_at[cam_start[stripe]] = stripe;
      rnd_stripe_at[rnd_start[stripe]] = stripe;
      cam_next = cam_start[stripe] + length;
      rnd_next = rnd_start[stripe] + length;
      per_row = stripe_row_beats[stripe] - 4;
      out_start[stripe + 1] = out_start[stripe] + (stripe_rows[stripe] > 4 ? per_row * (stripe_rows[stripe] - 4) : 0);
      for (int i = out_start[stripe]; i < out_start[stripe + 1] && i < MAX_OUT; i++) begin
        out_stripe[i] = stripe;
        if (out_file[i][49] != (i == out_start[stripe]) || out_file[i][48] != ((i - out_start[stripe]) % per_row == per_row - 1))
          fail($sformatf("case %s: out.hex beat %0d has tuser/tlast that disagree with the geometry", name, i));
      end
      stripe_count++;
    end
    if (out_start[stripe_count] != out_count)
      fail($sformatf("case %s: out.hex holds %0d beats, the geometry gives %0d", name, out_count, out_start[stripe_count]));
    for (int i = 0; i < write_count; i++)
      if (int'(write_file[i][55:44]) >= stripe_count)
        fail($sformatf("case %s: csr.hex names stripe %0d of %0d", name, write_file[i][55:44], stripe_count));

    $display("[%0d] case %s: %0d stripes, %0d camera beats, %0d rendered beats, %0d output beats, %0d register writes",
             edge_count, name, stripe_count, cam_count, rnd_count, out_count, write_count);
  endtask

  //--------------------------------------------------------------------------
  // Stripe sequencing

  task automatic apply_settings(input int stripe);
    for (int i = 0; i < write_count; i++)
      if (int'(write_file[i][55:44]) == stripe)
        csr_write(write_file[i][43:32], write_file[i][31:0]);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_stripe_started(input int stripe);
    int length;
    length = stripe_row_beats[stripe] * stripe_rows[stripe];
    while (cam_pos < cam_start[stripe] + (length < 3 ? length : 3) || rnd_pos < rnd_start[stripe] + (length < 3 ? length : 3))
      @(posedge clk);
  endtask

  task automatic wait_stripe_accepted(input int stripe);
    int length;
    length = stripe_row_beats[stripe] * stripe_rows[stripe];
    while (cam_pos < cam_start[stripe] + length || rnd_pos < rnd_start[stripe] + length)
      @(posedge clk);
  endtask

  // Check that a stripe without output ends with busy low and no beat
  task automatic check_empty_stripe(input int stripe);
    logic [31:0] data;
    int polls;
    wait_stripe_accepted(stripe);
    polls = 0;
    do begin
      csr_read(STATUS, data);
      polls++;
      if (polls > 100)
        fail($sformatf("busy still set 100 reads after the last beat of stripe %0d (rows %0d)", stripe, stripe_rows[stripe]));
    end while (data[BUSY]);
    if (out_pos != out_start[stripe + 1])
      fail($sformatf("stripe %0d without output: %0d output beats so far, expected %0d", stripe, out_pos, out_start[stripe + 1]));
    $display("[%0d] stripe %0d (rows %0d) ended without output, busy low after %0d reads", edge_count, stripe, stripe_rows[stripe], polls);
  endtask

  task automatic run_stripes();
    apply_settings(0);
    stripe_hook(0);
    stripe_release[0] = 1;
    for (int stripe = 1; stripe <= stripe_count; stripe++) begin
      wait_stripe_started(stripe - 1);
      if (stripe < stripe_count)
        apply_settings(stripe);
      if (stripe_rows[stripe - 1] <= 4)
        check_empty_stripe(stripe - 1);
      stripe_hook(stripe);
      if (stripe < stripe_count) begin
        $display("[%0d] releasing stripe %0d (%0d x %0d beats)", edge_count, stripe, stripe_row_beats[stripe], stripe_rows[stripe]);
        stripe_release[stripe] = 1;
      end
    end
  endtask

  task automatic wait_all_output();
    while (cam_pos < cam_count || rnd_pos < rnd_count || out_pos < out_count)
      @(posedge clk);
    $display("[%0d] all %0d output beats matched, %0d latencies measured, largest %0d cycles",
             edge_count, out_count, latency_count, latency_max);
  endtask

  task automatic check_final_status(input bit known, input logic [31:0] wanted);
    logic [31:0] data;
    csr_read(STATUS, data);
    if (data[BUSY])
      fail("STATUS.busy still set after the last output beat");
    if (known && data[3:1] !== wanted[3:1])
      fail($sformatf("STATUS error bits read %03b, expected %03b (dropped, geometry, pair)", data[3:1], wanted[3:1]));
    if (known)
      $display("[%0d] STATUS 0x%08h matches", edge_count, data);
    else
      $display("[%0d] STATUS 0x%08h, no status.hex, error bits not compared", edge_count, data);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic initial_reset();
    rst_n <= 1'b0;
    csr_rst_n <= 1'b0;
    core_window_first = 3;
    core_window_last = 1 << 30;
    csr_window_first = 5;
    csr_window_last = 1 << 30;
    wait_cycles(13);
    leave_edge();
    rst_n <= 1'b1;
    csr_rst_n <= 1'b1;
    core_window_last = edge_count + 2;
    csr_window_last = edge_count + 4;
    wait_cycles(6);
    out_checks_on = 1;
    csr_checks_on = 1;
    progress_edge = edge_count;
    $display("[%0d] reset released", edge_count);
  endtask

  // Pulse rst_n for a number of cycles, returning the edges after which it fell and rose
  task automatic pulse_core_reset(input int cycles, output int fall_edge, output int rise_edge);
    @(posedge clk);
    leave_edge();
    rst_n <= 1'b0;
    fall_edge = edge_count;
    core_window_first = fall_edge + 3;
    core_window_last = 1 << 30;
    wait_cycles(cycles);
    leave_edge();
    rst_n <= 1'b1;
    rise_edge = edge_count;
    core_window_last = rise_edge + 2;
  endtask

  //--------------------------------------------------------------------------
  // Per-test actions between stripes

  // Hand the stripe to the process of the run's own actions and wait for it. Each run lives in
  // a process of its own, because Verilator takes minutes to build one process holding them all.
  task automatic stripe_hook(input int stripe);
    if (extra_playing)
      return;
    if (test_name != "core_reset" && test_name != "csr_reset" && test_name != "errors" && test_name != "stripes")
      return;
    hook_stripe = stripe;
    hook_busy = 1;
    wait (!hook_busy);
  endtask

  task automatic core_reset_hook(input int stripe);
    int fall_edge;
    int rise_edge;
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] address;

    if (stripe == 1) begin
      // Reset the core in mid-stripe while the register interface goes on
      while (out_pos < 4)
        @(posedge clk);
      $display("[%0d] core reset in stripe 0 at camera beat %0d, output beat %0d", edge_count, cam_pos, out_pos);
      @(posedge clk);
      out_jump_edge = edge_count + 3;
      out_jump_target = out_start[1];
      fork
        pulse_core_reset(20, fall_edge, rise_edge);
        begin
          wait_cycles(4);
          address = SPATIAL + 12'(4 * draw(3, 25));
          fork
            begin
              ar_send(GEOMETRY, 0);
              r_receive(data, response, 0);
            end
            csr_write(address, shadow[address[11:2]]);
          join
        end
      join
      if (response !== OKAY || data !== shadow[GEOMETRY[11:2]])
        fail($sformatf("GEOMETRY read in core reset gave 0x%08h response %b, expected 0x%08h", data, response, shadow[GEOMETRY[11:2]]));
      if (r_edge > rise_edge + 1 || b_edge > rise_edge + 1)
        fail("register accesses in core reset did not finish inside it");
      $display("[%0d] core reset held edges %0d to %0d, register read and write done at edges %0d and %0d",
               edge_count, fall_edge, rise_edge, r_edge, b_edge);
    end

    if (stripe == 2) begin
      // Check that the rest of stripe 0 was dropped
      wait_stripe_accepted(1);
      while (out_pos < out_start[2])
        @(posedge clk);
      wait_cycles(20);
      status_expect(4'b1000, "after the beats left over from the reset were dropped");
      csr_write(STATUS, 32'h8);
      status_expect(4'b0000, "after clearing dropped");

      // Present the next stripe in the first cycle after a second reset ends
      pulse_core_reset(10, fall_edge, rise_edge);
      present_from_edge = rise_edge + 2;
      stripe_release[2] = 1;
      wait_stripe_accepted(2);
      if (cam_edge[cam_start[2]] < rise_edge + 3 || cam_edge[cam_start[2]] > rise_edge + 4 ||
          rnd_edge[rnd_start[2]] < rise_edge + 3 || rnd_edge[rnd_start[2]] > rise_edge + 4)
        fail($sformatf("first beats after the reset accepted at edges %0d and %0d, expected %0d or %0d",
                       cam_edge[cam_start[2]], rnd_edge[rnd_start[2]], rise_edge + 3, rise_edge + 4));
      $display("[%0d] beats presented in the first cycle after reset accepted at edges %0d and %0d (reset rose after %0d)",
               edge_count, cam_edge[cam_start[2]], rnd_edge[rnd_start[2]], rise_edge);
    end
  endtask

  task automatic csr_reset_hook(input int stripe);
    int fall_edge;
    int rise_edge;
    logic [31:0] data;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [11:0] address;

    if (stripe != 1)
      return;

    // Leave a FILTER write in the holding registers across the reset
    csr_write(FILTER, 32'h000C_0907);

    // Reset the register file in mid-stripe
    while (cam_pos < cam_start[0] + 40)
      @(posedge clk);
    @(posedge csr_clk);
    leave_edge();
    csr_rst_n <= 1'b0;
    fall_edge = edge_count;
    csr_window_first = fall_edge + 6;
    csr_window_last = 1 << 30;
    repeat (6) @(posedge csr_clk);
    leave_edge();
    csr_rst_n <= 1'b1;
    rise_edge = edge_count;
    csr_window_last = rise_edge + 4;
    shadow_reset();
    $display("[%0d] csr_clk reset held edges %0d to %0d at camera beat %0d", edge_count, fall_edge, rise_edge, cam_pos);

    // Access in the first csr_clk cycle after the reset ends
    @(posedge csr_clk);
    fork
      begin
        ar_send(GEOMETRY, 0);
        r_receive(data, response, 0);
      end
      begin
        fork
          aw_send(SPATIAL, 0);
          w_send(32'h5A, 4'hF, 0);
        join
        b_receive(write_response, 0);
      end
    join
    shadow_write(SPATIAL, 32'h5A, 4'hF);
    if (response !== OKAY || data !== GEOMETRY_RESET)
      fail($sformatf("first read after the csr_clk reset gave 0x%08h response %b, expected 0x%08h", data, response, GEOMETRY_RESET));
    if (write_response !== OKAY)
      fail("first write after the csr_clk reset was refused");
    if (ar_edge > rise_edge + 8 || aw_edge > rise_edge + 8)
      fail($sformatf("first accesses after the csr_clk reset accepted at edges %0d and %0d, reset rose after %0d", ar_edge, aw_edge, rise_edge));

    // Read every register back at its reset value
    for (int word = 0; word < 80; word++) begin
      address = 12'(word * 4);
      if (is_mapped(address) && address != STATUS)
        csr_expect(address, shadow[word]);
    end
    $display("[%0d] registers read their reset values", edge_count);

    // Finish stripe 0 on the settings copy
    wait_stripe_accepted(0);
    while (out_pos < out_start[1])
      @(posedge clk);
    $display("[%0d] stripe 0 finished with its settings copy", edge_count);

    // Write the settings again for the next stripes
    for (int i = 0; i <= stripe && i < stripe_count; i++)
      apply_settings(i);
  endtask

  // Clear CTRL.enable in stripe 0 while stripe 1 waits at the inputs, then set it again
  task automatic stripes_hook(input int stripe);
    logic [31:0] data;
    int polls;

    if (stripe != 1)
      return;
    csr_write(CTRL, 32'h0);
    if (cam_pos >= cam_start[1] || out_pos >= out_start[1])
      fail("CTRL.enable cleared after the last beat of stripe 0");
    stripe_release[1] = 1;
    $display("[%0d] CTRL.enable cleared in stripe 0, stripe 1 released", edge_count);

    // Wait for stripe 0 to end
    wait_stripe_accepted(0);
    polls = 0;
    do begin
      csr_read(STATUS, data);
      polls++;
      if (polls > 200)
        fail("busy still set 200 reads after the last beat of stripe 0");
    end while (data[BUSY]);

    // Check that nothing is taken with enable clear
    wait_cycles(40);
    status_expect(4'b0000, "with enable clear after stripe 0");
    if (cam_pos != cam_start[1] + 2 || rnd_pos != rnd_start[1] + 2)
      fail($sformatf("with enable clear %0d camera and %0d rendered beats of stripe 1 accepted, expected 2 each",
                     cam_pos - cam_start[1], rnd_pos - rnd_start[1]));
    if (cam_tready !== 1'b0 || rnd_tready !== 1'b0)
      fail($sformatf("cam_tready %b, rnd_tready %b with full skid buffers and enable clear", cam_tready, rnd_tready));
    if (out_pos != out_start[1])
      fail($sformatf("%0d output beats of stripe 1 with enable clear", out_pos - out_start[1]));
    csr_read(STATUS, data);
    if (data[BUSY])
      fail("STATUS.busy set with enable clear");
    $display("[%0d] stripe 0 ended, stripe 1 waits in the skid buffers with enable clear", edge_count);

    // Let stripe 1 run with its own settings
    csr_write(CTRL, 32'h1);
  endtask

  //--------------------------------------------------------------------------
  // Error placement against the register interface

  int error_delay [4];

  // Plan a flipped beat pair for an acceptance edge
  task automatic plan_error(input int kind, input int accept_edge);
    if (accept_edge <= edge_count + 1)
      fail($sformatf("error placement at edge %0d planned too late (now %0d)", accept_edge, edge_count));
    flip_kind = kind;
    flip_edge = accept_edge;
    cam_flip_pos = -1;
    rnd_flip_pos = -1;
    cam_flip_edge = -1;
    rnd_flip_edge = -1;
  endtask

  task automatic check_error_placed();
    if (cam_flip_edge != flip_edge || rnd_flip_edge != flip_edge)
      fail($sformatf("flipped beat pair accepted at edges %0d and %0d, planned %0d", cam_flip_edge, rnd_flip_edge, flip_edge));
    flip_edge = -1;
  endtask

  function automatic logic [3:0] kind_flags(input int kind);
    case (kind)
      KIND_PAIR: return 4'b0010;
      KIND_GEOMETRY: return 4'b0100;
      default: return 4'b0110;
    endcase
  endfunction

  task automatic clear_flags(input logic [3:0] flags);
    csr_write(STATUS, {28'h0, flags});
    status_expect(4'b0000, "after clearing");
  endtask

  // Find the edge offset from a beat's acceptance to its flag being readable
  task automatic measure_error_delay(input int kind);
    int start_edge;
    logic [31:0] data;
    logic [3:0] flags;
    for (int offset = 1; offset <= 8; offset++) begin
      @(posedge csr_clk);
      start_edge = edge_count + 6;
      plan_error(kind, start_edge + 4 - offset);
      repeat (2) @(posedge csr_clk);
      csr_read(STATUS, data);
      if (read_done_edge != start_edge + 4)
        fail($sformatf("STATUS read performed at edge %0d, planned %0d", read_done_edge, start_edge + 4));
      wait_cycles(12);
      check_error_placed();
      flags = kind_flags(kind);
      if ((data[3:1] & ~flags[3:1]) != 0)
        fail($sformatf("STATUS reads 0x%08h after a placed fault for flags %03b, other flags set", data, flags[3:1]));
      if (data[3:1] == flags[3:1]) begin
        error_delay[kind] = offset - 1;
        $display("[%0d] flags %03b readable %0d edges after their beat pair is accepted", edge_count, flags[3:1], offset);
        clear_flags(kind_flags(kind));
        return;
      end
      status_expect(kind_flags(kind), "some cycles after a placed error");
      clear_flags(kind_flags(kind));
    end
    fail($sformatf("error kind %0d never reached STATUS within 8 edges of its beat pair", kind));
  endtask

  // Raise an error with its flag set at an edge of the chosen parity against csr_clk
  task automatic error_on_phase(input int kind, input int csr_phase);
    int set_edge;
    @(posedge csr_clk);
    set_edge = edge_count + 10 + csr_phase;
    plan_error(kind, set_edge - error_delay[kind]);
    wait_cycles(12);
    check_error_placed();
    status_expect(kind_flags(kind), $sformatf("after an error set at edge %0d (%s a csr_clk edge)", set_edge, csr_phase == 0 ? "on" : "between"));
    $display("[%0d] flags %03b set at edge %0d, %s csr_clk edges, read back", edge_count, kind_flags(kind) >> 1, set_edge,
             csr_phase == 0 ? "on" : "between");
    clear_flags(kind_flags(kind));
  endtask

  // Clear a flag while a new error arrives in core cycle 0, 1 or 2 of the clear request
  task automatic clear_against_error(input int kind, input int request_cycle);
    int start_edge;
    int clear_edge;
    logic [3:0] wanted;
    @(posedge csr_clk);
    start_edge = edge_count + 6;
    clear_edge = start_edge + 4;
    plan_error(kind, clear_edge + request_cycle - error_delay[kind]);
    repeat (2) @(posedge csr_clk);
    csr_write(STATUS, {28'h0, kind_flags(kind)});
    if (write_done_edge != clear_edge)
      fail($sformatf("STATUS clear performed at edge %0d, planned %0d", write_done_edge, clear_edge));
    wait_cycles(8);
    check_error_placed();
    wanted = request_cycle == 0 ? 4'b0000 : kind_flags(kind);
    status_expect(wanted, $sformatf("after a clear at edge %0d met an error set at edge %0d", clear_edge, clear_edge + request_cycle));
    $display("[%0d] clear at edge %0d against new flags at edge %0d leaves %03b", edge_count, clear_edge, clear_edge + request_cycle, wanted[3:1]);
    if (wanted != 0)
      clear_flags(wanted);
  endtask

  int trial_stripe;

  task automatic errors_hook(input int stripe);
    if (stripe != trial_stripe + 1)
      return;
    while (cam_pos < cam_start[trial_stripe] + 4 || rnd_pos < rnd_start[trial_stripe] + 4)
      @(posedge clk);
    $display("[%0d] placing framing faults in stripe %0d", edge_count, trial_stripe);
    status_expect(4'b0000, "before the placed errors");

    measure_error_delay(KIND_PAIR);
    measure_error_delay(KIND_GEOMETRY);
    error_delay[KIND_BOTH] = error_delay[KIND_PAIR] > error_delay[KIND_GEOMETRY] ? error_delay[KIND_PAIR] : error_delay[KIND_GEOMETRY];

    for (int phase = 0; phase < 2; phase++) begin
      error_on_phase(KIND_PAIR, phase);
      error_on_phase(KIND_GEOMETRY, phase);
    end
    if (error_delay[KIND_PAIR] == error_delay[KIND_GEOMETRY])
      error_on_phase(KIND_BOTH, int'(draw(3, 2)));

    clear_against_error(KIND_PAIR, 0);
    clear_against_error(KIND_PAIR, 1);
    clear_against_error(KIND_PAIR, 2);
    clear_against_error(KIND_GEOMETRY, 1);
    clear_against_error(KIND_GEOMETRY, 2);

    trial_hold = 0;
    $display("[%0d] framing faults placed, %0d beats of stripe %0d used", edge_count, cam_pos - cam_start[trial_stripe], trial_stripe);
  endtask

  //--------------------------------------------------------------------------
  // Register test

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [11:0] address;
    logic [11:0] unmapped [8];
    logic [31:0] geometry_in [8];
    logic [31:0] geometry_out [8];

    // Read the reset values
    shadow_reset();
    for (int word = 0; word < 80; word++) begin
      address = 12'(word * 4);
      if (is_mapped(address))
        csr_expect(address, shadow[word]);
    end
    $display("[%0d] reset values read back", edge_count);

    // Access unmapped offsets
    unmapped = '{12'h014, 12'h018, 12'h03C, 12'h0A4, 12'h0FC, 12'h140, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      csr_read(unmapped[i], data);
      csr_write(unmapped[i], 32'hFFFF_FFFF);
    end
    for (int word = 0; word < 80; word++) begin
      address = 12'(word * 4);
      if (is_mapped(address))
        csr_expect(address, shadow[word]);
    end
    $display("[%0d] unmapped offsets answered SLVERR and changed nothing", edge_count);

    // Write and read every register with all ones, then random values
    for (int pass = 0; pass < 2; pass++) begin
      for (int word = 0; word < 80; word++) begin
        address = 12'(word * 4);
        if (is_mapped(address) && address != STATUS)
          csr_write(address, pass == 0 ? 32'hFFFF_FFFF : random_word());
      end
      for (int word = 0; word < 80; word++) begin
        address = 12'(word * 4);
        if (is_mapped(address))
          csr_expect(address, shadow[word]);
      end
    end
    $display("[%0d] write and read of every register done", edge_count);

    // Ignore the low address bits
    csr_write(FILTER | 12'h3, 32'h0003_0A05);
    csr_expect(FILTER | 12'h1, 32'h0003_0A05);
    csr_expect(GEOMETRY | 12'h2, shadow[GEOMETRY[11:2]]);

    // Clamp GEOMETRY on write
    geometry_in = '{32'h0000_0000, 32'h0001_0004, 32'h0002_0005, 32'h0FFF_0100, 32'h0064_0101, 32'hFFFF_FFFF, 32'h0004_0064, 32'hF00C_FE40};
    geometry_out = '{32'h0001_0005, 32'h0001_0005, 32'h0002_0005, 32'h0FFF_0100, 32'h0064_0100, 32'h0FFF_0100, 32'h0004_0064, 32'h000C_0040};
    foreach (geometry_in[i]) begin
      csr_write(GEOMETRY, geometry_in[i]);
      csr_expect(GEOMETRY, geometry_out[i]);
    end
    $display("[%0d] GEOMETRY clamping checked", edge_count);

    // Write single byte lanes
    csr_write(DEPTH, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      csr_write_strobed(DEPTH, 32'hFFFF_FFFF, 4'(1 << lane));
      csr_expect(DEPTH, shadow[DEPTH[11:2]]);
    end
    for (int i = 0; i < 8; i++) begin
      address = i < 4 ? FILTER : SPATIAL + 12'(4 * draw(3, 25));
      csr_write_strobed(address, random_word(), 4'(draw(3, 16)));
      csr_expect(address, shadow[address[11:2]]);
    end
    csr_write(GEOMETRY, 32'h0010_0020);
    csr_write_strobed(GEOMETRY, 32'h0030_0040, 4'b0001);
    csr_expect(GEOMETRY, 32'h0010_0040);
    csr_write_strobed(GEOMETRY, 32'h0030_0080, 4'b0100);
    csr_expect(GEOMETRY, 32'h0030_0040);
    $display("[%0d] byte strobes checked", edge_count);

    // Send AW ahead of W and W ahead of AW
    for (int order = 0; order < 2; order++) begin
      value = random_word();
      address = RANGE + 12'(4 * draw(3, 16));
      fork
        aw_send(address, order == 0 ? 0 : 5);
        w_send(value, 4'hF, order == 0 ? 5 : 0);
      join
      b_receive(write_response, 3);
      check_write_response(address, write_response);
      shadow_write(address, value, 4'hF);
      csr_expect(address, shadow[address[11:2]]);
    end

    // Read FILTER while its write waits for W. The data held from the write before has other
    // low bits, which a write performed early would store.
    csr_write(FILTER, 32'h0003_0A05);
    csr_write(SPATIAL + 12'h10, 32'h0000_00F2);
    value = 32'h000C_0603;
    fork
      aw_send(FILTER, 0);
      w_send(value, 4'hF, 16);
      begin
        for (int i = 0; i < 3; i++) begin
          ar_send(FILTER, 0);
          r_receive(data, response, 0);
          if (data !== 32'h0003_0A05)
            fail($sformatf("FILTER reads 0x%08h while its write waits for W, expected 0x00030a05", data));
        end
      end
    join
    if (read_done_edge >= w_edge)
      fail("FILTER reads did not finish before W was sent");
    b_receive(write_response, 0);
    check_write_response(FILTER, write_response);
    shadow_write(FILTER, value, 4'hF);
    csr_expect(FILTER, value);
    csr_expect(SPATIAL + 12'h10, 32'h0000_00F2);
    $display("[%0d] FILTER kept its value while AW waited for W", edge_count);

    // Queue a second request behind the first
    value = random_word();
    fork
      begin
        fork
          aw_send(SPATIAL + 12'h4, 0);
          w_send(value, 4'hF, 0);
        join
        fork
          aw_send(SPATIAL + 12'h8, 0);
          w_send(~value, 4'hF, 0);
        join
      end
      begin
        b_receive(write_response, 4);
        check_write_response(SPATIAL + 12'h4, write_response);
        b_receive(write_response, 0);
        check_write_response(SPATIAL + 12'h8, write_response);
      end
    join
    shadow_write(SPATIAL + 12'h4, value, 4'hF);
    shadow_write(SPATIAL + 12'h8, ~value, 4'hF);
    fork
      begin
        ar_send(SPATIAL + 12'h4, 0);
        ar_send(SPATIAL + 12'h8, 0);
      end
      begin
        r_receive(data, response, 4);
        if (data !== shadow[(SPATIAL + 12'h4) >> 2])
          fail($sformatf("first of two queued reads returned 0x%08h", data));
        r_receive(data, response, 0);
        if (data !== shadow[(SPATIAL + 12'h8) >> 2])
          fail($sformatf("second of two queued reads returned 0x%08h", data));
      end
    join
    $display("[%0d] AW and W order, held responses and queued requests checked", edge_count);

    // Read and write one register at one edge
    for (int i = 0; i < 3; i++) begin
      address = i == 0 ? DEPTH : SPATIAL + 12'(4 * draw(3, 25));
      value = random_word();
      fork
        ar_send(address, 0);
        aw_send(address, 0);
        w_send(value, 4'hF, 0);
      join
      if (ar_edge != aw_edge || ar_edge != w_edge)
        fail("read and write requests were not accepted at one edge");
      fork
        r_receive(data, response, 0);
        b_receive(write_response, 0);
      join
      if (read_done_edge != write_done_edge)
        fail($sformatf("read performed at edge %0d and write at %0d, expected one edge", read_done_edge, write_done_edge));
      if (data !== shadow[address[11:2]])
        fail($sformatf("read of 0x%03h at the edge of its write returned 0x%08h, expected the old 0x%08h", address, data, shadow[address[11:2]]));
      shadow_write(address, value, 4'hF);
      csr_expect(address, shadow[address[11:2]]);
    end
    $display("[%0d] read at the edge of a write returned the old value", edge_count);

    // Clear STATUS flags, which need strobe 0 and the data bit
    csr_write(STATUS, 32'hFFFF_FFFF);
    status_expect(4'b0000, "after writing ones to an idle STATUS");
    csr_write(GEOMETRY, GEOMETRY_RESET);
    csr_write(CTRL, 32'h1);
    cam_file[0] = {2'b01, 2'b00, 80'h0};
    cam_count = 1;
    streams_on = 1;
    while (cam_pos < 1)
      @(posedge clk);
    wait_cycles(8);
    status_expect(4'b1000, "after a camera beat without tuser");
    csr_write_strobed(STATUS, 32'h8, 4'b1110);
    status_expect(4'b1000, "after a clear without strobe 0");
    csr_write(STATUS, 32'h6);
    status_expect(4'b1000, "after clearing the other flags");
    csr_write_strobed(STATUS, 32'h8, 4'b0001);
    status_expect(4'b0000, "after clearing dropped");
    $display("[%0d] STATUS write-1-to-clear checked", edge_count);
  endtask

  //--------------------------------------------------------------------------
  // Stream runs

  task automatic run_case(input string name);
    load_case(name);
    streams_on = 1;
    fork
      run_stripes();
      wait_all_output();
    join
  endtask

  // Play the case folder that +extra_case names once the run's own test has ended. The register file
  // is reset first, since a case counts from the reset values, and the run's pace, out_tready policy
  // and output checks stay as the test left them. The lockstep pace of the errors run only places that
  // run's own errors and stops on inputs of unequal length, so the extra case goes at a steady pace there.
  task automatic play_extra_case();
    int fall_edge;
    int rise_edge;

    extra_playing = 1;
    $display("[%0d] extra case %s after test %s", edge_count, extra_case, test_name);
    @(posedge csr_clk);
    leave_edge();
    csr_rst_n <= 1'b0;
    fall_edge = edge_count;
    csr_window_first = fall_edge + 6;
    csr_window_last = 1 << 30;
    repeat (6) @(posedge csr_clk);
    leave_edge();
    csr_rst_n <= 1'b1;
    rise_edge = edge_count;
    csr_window_last = rise_edge + 4;
    shadow_reset();
    repeat (4) @(posedge csr_clk);
    csr_write(STATUS, 32'hE);

    // Start the positions and measurements again for the new case
    streams_on = 0;
    if (pace == PACE_LOCKSTEP)
      pace = PACE_STEADY;
    trial_hold = 0;
    cam_pos = 0;
    rnd_pos = 0;
    out_pos = 0;
    latency_count = 0;
    latency_max = 0;
    hold_count = 0;
    load_folder(extra_case, extra_case);
    streams_on = 1;
    fork
      run_stripes();
      wait_all_output();
    join
    check_final_status(status_known, status_expected);
    $display("[%0d] extra case %s: %0d output beats matched, largest latency %0d cycles", edge_count, extra_case,
             out_count, latency_max);
  endtask

  task automatic test_workload();
    int first_edge;
    int last_edge;
    int length;
    int spacing;
    real throughput;
    real busy_end_ns;
    real idle_start_ns;
    real idle_end_ns;

    run_case("workload");
    busy_end_ns = last_output_ns;

    // Check the input pace. The two skid buffer entries fill at the full rate, and the core then
    // takes a beat every BEAT_CYCLES cycles.
    length = stripe_row_beats[0] * stripe_rows[0];
    for (int i = 1; i < length; i++) begin
      spacing = i <= 2 ? 1 : BEAT_CYCLES;
      if (cam_edge[cam_start[0] + i] != cam_edge[cam_start[0] + i - 1] + spacing ||
          rnd_edge[rnd_start[0] + i] != rnd_edge[rnd_start[0] + i - 1] + spacing)
        fail($sformatf("input beat %0d of the workload stripe accepted %0d and %0d cycles after the one before, expected %0d",
                       i, cam_edge[cam_start[0] + i] - cam_edge[cam_start[0] + i - 1],
                       rnd_edge[rnd_start[0] + i] - rnd_edge[rnd_start[0] + i - 1], spacing));
    end
    if (latency_count != out_count)
      fail($sformatf("latency measured for %0d of %0d output beats", latency_count, out_count));
    first_edge = cam_edge[cam_start[0]];
    last_edge = cam_edge[cam_start[0] + length - 1];
    throughput = 2.0 * length / LANES / (last_edge - first_edge + 1);

    // Idle with clocks running
    wait_cycles(64);
    idle_start_ns = $realtime;
    wait_cycles(IDLE_CYCLES);
    idle_end_ns = $realtime;
    progress_edge = edge_count;
    check_final_status(status_known, status_expected);

    $display("FIGURE pixels_per_lane_cycle %0.3f", throughput);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE busy_start_ns %0.3f", first_input_ns);
    $display("FIGURE busy_end_ns %0.3f", busy_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
    if (throughput < 1.0)
      fail($sformatf("throughput %0.3f pixels a lane and cycle, below 1", throughput));
  endtask

  task automatic test_gaps();
    run_case("random_b");
    for (int length = 1; length <= 30; length++)
      if (!cam_gap_seen[length] || !rnd_gap_seen[length])
        fail($sformatf("no input gap of %0d cycles was applied", length));
    check_final_status(status_known, status_expected);
  endtask

  task automatic test_backpressure();
    int stripes_with_output;
    hold_first_beats = 1;
    run_case("random_a");
    for (int length = 1; length <= 40; length++)
      if (!ready_run_seen[length])
        fail($sformatf("out_tready was never low for a run of %0d cycles against a waiting beat", length));
    stripes_with_output = 0;
    for (int stripe = 0; stripe < stripe_count; stripe++)
      if (out_start[stripe + 1] > out_start[stripe])
        stripes_with_output++;
    if (hold_count != stripes_with_output)
      fail($sformatf("out_tready held low over the first beat of %0d stripes, expected %0d", hold_count, stripes_with_output));
    check_final_status(status_known, status_expected);
  endtask

  task automatic test_errors();
    load_case("random_b");
    if (status_known && status_expected[3:1] != 0)
      fail("case random_b must be free of framing errors for the errors run");
    trial_stripe = -1;
    for (int stripe = 0; stripe < stripe_count && trial_stripe < 0; stripe++)
      if (stripe_row_beats[stripe] * stripe_rows[stripe] >= 48)
        trial_stripe = stripe;
    if (trial_stripe < 0)
      fail("case random_b has no stripe of 48 beats or more for placed errors");

    // Stop the streams inside the trial stripe until the errors are placed
    hold_position = cam_start[trial_stripe] + 4;
    trial_hold = 1;
    streams_on = 1;
    fork
      run_stripes();
      wait_all_output();
    join
    check_final_status(1, 32'h0);
  endtask

  // Require a stripe tall enough for bit 11 of the row count, once all its output has matched
  task automatic check_tall_stripe();
    int tallest;
    tallest = 0;
    for (int stripe = 1; stripe < stripe_count; stripe++)
      if (stripe_rows[stripe] > stripe_rows[tallest])
        tallest = stripe;
    if (stripe_rows[tallest] < TALL_ROWS)
      fail($sformatf("case stripes has no stripe of %0d rows or more, its tallest has %0d", TALL_ROWS, stripe_rows[tallest]));
    $display("[%0d] stripe %0d of %0d rows matched, through row %0d", edge_count, tallest, stripe_rows[tallest],
             stripe_rows[tallest] - 1);
  endtask

  task automatic test_stall();
    run_case("stripes");
    check_tall_stripe();
    $display("[%0d] %0d watched beats, camera held off %0d cycles and rendered %0d cycles through tready",
             edge_count, watched_beats, cam_stall_cycles, rnd_stall_cycles);
    if (watched_beats == 0)
      fail("no beat was watched in the stall run");
    if (cam_stall_cycles != (BEAT_CYCLES - 1) * watched_beats || rnd_stall_cycles != (BEAT_CYCLES - 1) * watched_beats)
      fail($sformatf("inputs held off %0d and %0d cycles for %0d watched beats, expected %0d each at %0d lane(s)",
                     cam_stall_cycles, rnd_stall_cycles, watched_beats, (BEAT_CYCLES - 1) * watched_beats, LANES));
    check_final_status(status_known, status_expected);
  endtask

  task automatic test_core_reset();
    run_case("resets");
    check_final_status(1, 32'h0);
  endtask

  task automatic test_csr_reset();
    run_case("resets");
    check_final_status(status_known, status_expected);
  endtask

  //--------------------------------------------------------------------------
  // Main

  initial begin : main
    // Start every bench variable from a known value
    fail_count = 0;
    main_ready = 0;
    hook_busy = 0;
    hook_stripe = 0;
    streams_on = 0;
    pace = PACE_STEADY;
    idle_percent = 0;
    cam_pos = 0;
    rnd_pos = 0;
    cam_gap = 0;
    rnd_gap = 0;
    gap_countdown[1] = 4;
    gap_countdown[2] = 9;
    gap_length[1] = 1;
    gap_length[2] = 16;
    for (int i = 0; i <= 30; i++) begin
      cam_gap_seen[i] = 0;
      rnd_gap_seen[i] = 0;
    end
    for (int i = 0; i <= 40; i++)
      ready_run_seen[i] = 0;
    long_gap_position = -1;
    long_gap_cycles = 0;
    present_from_edge = 0;
    first_input_ns = -1.0;
    stall_watch = 0;
    watched_beats = 0;
    cam_stall_cycles = 0;
    rnd_stall_cycles = 0;
    trial_hold = 0;
    hold_position = 0;
    trial_stripe = -1;
    flip_edge = -1;
    flip_kind = 0;
    cam_flip_pos = -1;
    rnd_flip_pos = -1;
    cam_flip_edge = -1;
    rnd_flip_edge = -1;
    for (int i = 0; i < 4; i++)
      error_delay[i] = 0;
    ready_policy = READY_ALWAYS;
    ready_low_percent = 0;
    ready_low_left = 0;
    ready_high_left = 0;
    ready_run_length = 1;
    out_checks_on = 0;
    out_pos = 0;
    out_jump_edge = -1;
    out_jump_target = 0;
    ready_low_edge = 0;
    latency_max = 0;
    latency_count = 0;
    mismatch_count = 0;
    last_output_ns = 0.0;
    hold_first_beats = 0;
    hold_count = 0;
    core_window_first = 1 << 30;
    core_window_last = -1;
    csr_window_first = 1 << 30;
    csr_window_last = -1;
    csr_checks_on = 0;
    aw_pending = 0;
    w_pending = 0;
    ar_pending = 0;
    b_seen = 0;
    r_seen = 0;
    aw_edge = 0;
    w_edge = 0;
    ar_edge = 0;
    write_done_edge = 0;
    read_done_edge = 0;
    b_edge = 0;
    r_edge = 0;
    b_held_resp = 2'b00;
    r_held = '0;
    progress_edge = 0;
    clear_case();
    shadow_reset();

    // Drive every input
    rst_n <= 1'b0;
    csr_rst_n <= 1'b0;
    cam_tvalid <= 1'b0;
    cam_tlast <= 1'b0;
    cam_tuser <= 1'b0;
    cam_tdata <= '0;
    rnd_tvalid <= 1'b0;
    rnd_tlast <= 1'b0;
    rnd_tuser <= 1'b0;
    rnd_tdata <= '0;
    out_tready <= 1'b1;
    csr_awvalid <= 1'b0;
    csr_awaddr <= '0;
    csr_awprot <= '0;
    csr_wvalid <= 1'b0;
    csr_wdata <= '0;
    csr_wstrb <= '0;
    csr_bready <= 1'b0;
    csr_arvalid <= 1'b0;
    csr_araddr <= '0;
    csr_arprot <= '0;
    csr_rready <= 1'b0;
    scan_en <= 1'b0;
    scan_in <= '0;

    // Read the run's settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("extra_case=%s", extra_case))
      extra_case = "";
    for (int user = 0; user < 4; user++)
      random_state[user] = 64'h9E37_79B9_7F4A_7C15 * longint'(seed * 4 + user + 1);
    $display("[%0d] test %s, seed %0d", edge_count, test_name, seed);

    initial_reset();

    if (test_name != "workload" && test_name != "bubbles" && test_name != "gaps" && test_name != "backpressure" &&
        test_name != "stripes" && test_name != "flat_edge" && test_name != "framing" && test_name != "errors" &&
        test_name != "core_reset" && test_name != "csr_reset" && test_name != "registers" && test_name != "random" &&
        test_name != "stall")
      fail($sformatf("unknown test %s", test_name));
    main_ready = 1;
  end

  // Finish a run, failing on any late output beat
  task automatic end_run();
    wait_cycles(64);
    if (mismatch_count != 0)
      fail($sformatf("%0d output mismatches", mismatch_count));
    if (extra_case != "") begin
      play_extra_case();
      wait_cycles(64);
      if (mismatch_count != 0)
        fail($sformatf("%0d output mismatches in extra case %s", mismatch_count, extra_case));
    end
    finish_bench();
  endtask

  //--------------------------------------------------------------------------
  // Runs

  initial begin : run_workload
    wait (main_ready);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin : run_bubbles
    wait (main_ready);
    if (test_name == "bubbles") begin
      pace = PACE_RANDOM;
      idle_percent = 30;
      load_case("random_a");
      long_gap_position = stripe_count > 1 ? rnd_start[1] + stripe_row_beats[1] * stripe_rows[1] / 2 : rnd_count / 2;
      long_gap_cycles = 200;
      streams_on = 1;
      fork
        run_stripes();
        wait_all_output();
      join
      check_final_status(status_known, status_expected);
      end_run();
    end
  end

  initial begin : run_gaps
    wait (main_ready);
    if (test_name == "gaps") begin
      pace = PACE_GAPS;
      test_gaps();
      end_run();
    end
  end

  initial begin : run_backpressure
    wait (main_ready);
    if (test_name == "backpressure") begin
      ready_policy = READY_RUNS;
      test_backpressure();
      end_run();
    end
  end

  initial begin : run_plain
    wait (main_ready);
    if (test_name == "stripes" || test_name == "flat_edge" || test_name == "framing") begin
      run_case(test_name);
      if (test_name == "stripes")
        check_tall_stripe();
      check_final_status(status_known, status_expected);
      end_run();
    end
  end

  initial begin : run_errors
    wait (main_ready);
    if (test_name == "errors") begin
      pace = PACE_LOCKSTEP;
      test_errors();
      end_run();
    end
  end

  initial begin : stripes_actions
    wait (main_ready);
    if (test_name == "stripes")
      forever begin
        wait (hook_busy);
        stripes_hook(hook_stripe);
        hook_busy = 0;
      end
  end

  initial begin : errors_actions
    wait (main_ready);
    if (test_name == "errors")
      forever begin
        wait (hook_busy);
        errors_hook(hook_stripe);
        hook_busy = 0;
      end
  end

  initial begin : run_stall
    wait (main_ready);
    if (test_name == "stall") begin
      test_stall();
      end_run();
    end
  end

  initial begin : run_core_reset
    wait (main_ready);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_run();
    end
  end

  initial begin : core_reset_actions
    wait (main_ready);
    if (test_name == "core_reset")
      forever begin
        wait (hook_busy);
        core_reset_hook(hook_stripe);
        hook_busy = 0;
      end
  end

  initial begin : run_csr_reset
    wait (main_ready);
    if (test_name == "csr_reset") begin
      test_csr_reset();
      end_run();
    end
  end

  initial begin : csr_reset_actions
    wait (main_ready);
    if (test_name == "csr_reset")
      forever begin
        wait (hook_busy);
        csr_reset_hook(hook_stripe);
        hook_busy = 0;
      end
  end

  initial begin : run_registers
    wait (main_ready);
    if (test_name == "registers") begin
      test_registers();
      end_run();
    end
  end

  initial begin : run_random
    wait (main_ready);
    if (test_name == "random") begin
      pace = PACE_RANDOM;
      idle_percent = 10;
      ready_policy = READY_RANDOM;
      ready_low_percent = 10;
      run_case("random_c");
      check_final_status(status_known, status_expected);
      end_run();
    end
  end

endmodule
