// Stream join and stripe control

module stripe_control #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst,

  // Skid buffer heads
  input  logic        cam_head_valid,
  input  logic        cam_head_tuser,
  input  logic        cam_head_tlast,
  input  logic        rnd_head_valid,
  input  logic        rnd_head_tuser,
  input  logic        rnd_head_tlast,
  output logic        cam_pop,
  output logic        rnd_pop,

  // Settings copy
  input  logic        enable,
  input  logic [7:0]  last_beat,
  input  logic [7:0]  tlast_beat,
  input  logic [11:0] last_row,
  output logic        load_settings,

  // Pipeline and output state
  input  logic        credit_available,
  input  logic        output_empty,
  input  logic        pipeline_empty,
  output logic        reserve,

  // Beat taken into the input register (cycle 1)
  output logic        valid1,
  output logic [7:0]  address1,
  output logic [4:0]  line_row1,
  output logic [2:0]  rendered_row1,
  output logic        visible1,
  output logic [1:0]  tag1,

  // Status levels and their clear requests
  input  logic [2:0]  clear_request,
  output logic        busy,
  output logic [2:0]  error_flags
);

  logic        draining;
  logic        settled;
  logic [7:0]  beat;
  logic [11:0] row;
  logic [4:0]  line_row;
  logic [2:0]  rendered_row;

  logic       idle_ready;
  logic       both_heads;
  logic       start;
  logic       take;
  logic       cam_discard;
  logic       rnd_discard;
  logic       row_end;
  logic       stripe_last;
  logic       stripe_end;
  logic       visible;
  logic       out_tuser;
  logic       out_tlast;
  logic       pair_error;
  logic       geometry_error;
  logic       dropped;
  logic [2:0] clear_request_q;
  logic [2:0] clear_pulse;

  // Decide the take and the idle discards
  assign idle_ready = !busy && settled && enable;
  assign both_heads = cam_head_valid && rnd_head_valid;
  assign start = idle_ready && both_heads && cam_head_tuser && rnd_head_tuser;
  assign cam_discard = idle_ready && cam_head_valid && !cam_head_tuser;
  assign rnd_discard = idle_ready && rnd_head_valid && !rnd_head_tuser;

  // Take a beat every second cycle with one lane, which shifts one column a cycle
  if (LANES == 1) begin : g_alternate
    logic take_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        take_q <= 1'b0;
      end else begin
        take_q <= take;
      end
    end

    assign take = start || (busy && !draining && both_heads && credit_available && !take_q);
  end else begin : g_every_cycle
    assign take = start || (busy && !draining && both_heads && credit_available);
  end

  assign cam_pop = take || cam_discard;
  assign rnd_pop = take || rnd_discard;

  // Load the copy in every cycle out of a stripe, the first one included. A stripe starts only
  // once the copy has loaded after the previous stripe, and then runs with the copy of its start.
  assign load_settings = !busy;

  // Locate the beat in the stripe
  assign row_end = beat == last_beat;
  assign stripe_last = row_end && row == last_row;
  assign stripe_end = draining && pipeline_empty && output_empty;

  // Mark beats whose centre pixels are output pixels
  assign visible = row >= 12'd4 && beat >= 8'd3 && beat <= tlast_beat;
  assign out_tuser = row == 12'd4 && beat == 8'd3;
  assign out_tlast = beat == tlast_beat;

  // Track the stripe state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      draining <= 1'b0;
      settled <= 1'b0;
    end else begin
      settled <= !busy;
      if (start) begin
        busy <= 1'b1;
      end else if (stripe_end) begin
        busy <= 1'b0;
      end
      if (take && stripe_last) begin
        draining <= 1'b1;
      end else if (stripe_end) begin
        draining <= 1'b0;
      end
    end
  end

  // Count beats and rows, and rotate the buffer rows
  always_ff @(posedge clk) begin
    if (rst || stripe_end) begin
      beat <= 8'd0;
      row <= 12'd0;
      line_row <= 5'b00001;
      rendered_row <= 3'b001;
    end else if (take) begin
      if (row_end) begin
        beat <= 8'd0;
        row <= row + 12'd1;
        line_row <= {line_row[3:0], line_row[4]};
        rendered_row <= {rendered_row[1:0], rendered_row[2]};
      end else begin
        beat <= beat + 8'd1;
      end
    end
  end

  // Register the input valid
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= take;
    end
  end

  // Reserve output credit for a visible beat in the input register
  assign reserve = valid1 && visible1;

  // Register the beat position beside the input register
  always_ff @(posedge clk) begin
    address1 <= beat;
    line_row1 <= line_row;
    rendered_row1 <= rendered_row;
    visible1 <= visible;
    tag1 <= {out_tuser, out_tlast};
  end

  // Check the framing of each pair taken
  assign pair_error = take && (cam_head_tlast != rnd_head_tlast || cam_head_tuser != rnd_head_tuser);
  assign geometry_error = take && (cam_head_tlast != row_end || cam_head_tuser != (row == 12'd0 && beat == 8'd0));
  assign dropped = cam_discard || rnd_discard;

  // Clear a flag in the first cycle of its request, unless a new error arrives in that cycle
  assign clear_pulse = clear_request & ~clear_request_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_request_q <= 3'b000;
      error_flags <= 3'b000;
    end else begin
      clear_request_q <= clear_request;
      error_flags <= {dropped, geometry_error, pair_error} | (error_flags & ~clear_pulse);
    end
  end

endmodule
