// Output FIFO with input credit

module output_fifo #(
  parameter int LANES = 2,
  parameter int DEPTH = 24
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                reset_early,
  input  logic                scan_en,

  // Credit for visible beats taken at the input (cycle 1)
  input  logic                reserve,
  output logic                credit_available,
  output logic                empty,

  // Lane results (cycle 20)
  input  logic                lane_valid,
  input  logic [1:0]          lane_tag,
  input  logic [LANES*24-1:0] lane_rgb,

  // Output stream
  output logic                out_tvalid,
  input  logic                out_tready,
  output logic                out_tlast,
  output logic                out_tuser,
  output logic [47:0]         out_tdata
);

  localparam int ENTRIES = DEPTH - 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                     in_valid;
  logic [49:0]              in_beat;
  logic [ENTRIES-1:0][49:0] selected;
  logic [49:0]              storage_head;
  logic [ENTRIES-1:0]       write_pointer;
  logic [ENTRIES-1:0]       read_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  logic [COUNT_WIDTH-1:0]   credit_used;
  logic                     has_stored;
  logic                     load;
  logic                     refill;
  logic                     push;
  logic [49:0]              fill;
  logic                     out_valid_q;
  logic [1:0]               out_tag;
  logic                     pop_out;

  // Pair single-lane results into beats
  if (LANES == 1) begin : g_one_lane
    logic        second;
    logic [23:0] left_pixel;

    always_ff @(posedge clk) begin
      if (rst) begin
        second <= 1'b0;
      end else if (lane_valid) begin
        second <= !second;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_valid && !second) begin
        left_pixel <= lane_rgb;
      end
    end

    assign in_valid = lane_valid && second;
    assign in_beat = {lane_tag, lane_rgb, left_pixel};
  end else begin : g_two_lanes
    assign in_valid = lane_valid;
    assign in_beat = {lane_tag, lane_rgb};
  end

  // Write each arriving beat into the entry at the write pointer. The entry is free whenever a
  // beat arrives, so a beat that goes straight to the output register can be written there too.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        clk_entry;
    logic [49:0] entry;

    clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (in_valid && write_pointer[index]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      entry <= in_beat;
    end

    assign selected[index] = read_pointer[index] ? entry : '0;
  end

  // Select the oldest stored beat
  always_comb begin
    storage_head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      storage_head = storage_head | selected[index];
    end
  end

  // Load the output register when it is empty or being taken, from the storage or, when the
  // storage is empty, straight from the lanes
  assign out_tvalid = out_valid_q;
  assign pop_out = out_tvalid && out_tready;
  assign load = !out_valid_q || out_tready;
  assign refill = load && has_stored;
  assign push = in_valid && !(load && !has_stored);
  assign fill = has_stored ? storage_head : in_beat;

  always_ff @(posedge clk) begin
    if (load && (has_stored || in_valid)) begin
      out_tdata <= fill[47:0];
    end
  end

  // Drop the valid one cycle ahead of the reset it sees, so that it is low in every cycle of the
  // internal reset
  always_ff @(posedge clk) begin
    if (rst || reset_early) begin
      out_valid_q <= 1'b0;
      out_tag <= 2'b00;
    end else if (load) begin
      out_valid_q <= has_stored || in_valid;
      out_tag <= (has_stored || in_valid) ? fill[49:48] : 2'b00;
    end
  end

  assign out_tuser = out_tag[1];
  assign out_tlast = out_tag[0];

  // Move the storage pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      stored <= '0;
      has_stored <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (refill) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      if (push && !refill) begin
        stored <= stored + 1'b1;
        has_stored <= 1'b1;
      end else if (refill && !push) begin
        stored <= stored - 1'b1;
        has_stored <= stored != COUNT_WIDTH'(1);
      end
    end
  end

  // Count beats in flight and held
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_used <= '0;
    end else if (pop_out && !reserve) begin
      credit_used <= credit_used - 1'b1;
    end else if (reserve && !pop_out) begin
      credit_used <= credit_used + 1'b1;
    end
  end

  // Count the beat in the input register too, since it is not in credit_used until the next edge
  assign credit_available = reserve ? credit_used < COUNT_WIDTH'(DEPTH - 1) : credit_used < COUNT_WIDTH'(DEPTH);
  assign empty = credit_used == '0;

  // Never overrun the storage or the credit
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !push || stored < COUNT_WIDTH'(ENTRIES));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !pop_out || credit_used != '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) credit_used <= COUNT_WIDTH'(DEPTH));

endmodule
