// Pixel lane

module pixel_lane #(
  parameter int LANES = 2,
  parameter int LANE_INDEX = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  column_valid,
  input  logic                  center_visible,
  input  logic [1:0]            tag_in,
  input  logic [LANES*5*29-1:0] columns,
  input  logic [31:0]           rnd_center,
  input  logic [25*8-1:0]       spatial,
  input  logic [16*8-1:0]       range_weight,
  input  logic [2:0]            range_shift,
  input  logic [3:0]            fg_threshold,
  input  logic [3:0]            bg_threshold,
  output logic                  out_valid,
  output logic [1:0]            tag_out,
  output logic [23:0]           out_rgb
);

  localparam int CENTER = 12;

  logic [20:4]             stage_valid;
  logic [20:4]             stage_clock;
  logic [25*29-1:0]        taps;
  logic [4:0][23:0]        center_copies;
  logic [23:0]             center_color;
  logic [3:0]              center_confidence;
  logic [31:0]             rendered;
  logic [1:0]              tag;
  logic [25*8-1:0]         weights;
  logic [25*12-1:0]        weighted;
  logic [12:0]             weight_sum;
  logic                    weight_zero;
  logic [16:0]             weighted_sum;
  logic [1:0][4:0]         class_count;
  logic [1:0][2:0][12:0]   class_sum;
  logic [23:0]             center_color_9;
  logic [23:0]             center_color_14;
  logic [31:0]             rendered_14;
  logic [9:0]              background_distance;
  logic [10:0]             alpha_divisor;
  logic                    boundary;
  logic                    boundary_16;
  logic                    weight_zero_16;
  logic [3:0]              center_confidence_16;
  logic [8:0]              mask_quotient;
  logic [8:0]              alpha_quotient;
  logic [7:0]              mask_next;
  logic [2:0][7:0]         mask;

  // Advance the valid bits on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[19:4], column_valid & center_visible};
    end
  end

  assign out_valid = stage_valid[20];

  // Gate the window on column_valid and every later stage on the valid before it
  clock_gate u_gate_window (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock[4])
  );

  for (genvar stage = 5; stage <= 20; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clock[stage])
    );
  end

  // Window copy
  lane_window #(
    .LANES      (LANES),
    .LANE_INDEX (LANE_INDEX)
  ) u_window (
    .clock         (stage_clock[4]),
    .columns       (columns),
    .taps          (taps),
    .center_copies (center_copies)
  );

  assign center_color = taps[CENTER * 29 +: 24];
  assign center_confidence = taps[CENTER * 29 + 25 +: 4];

  always_ff @(posedge stage_clock[4]) begin
    rendered <= rnd_center;
    tag <= tag_in;
  end

  // Tap units
  for (genvar tap = 0; tap < 25; tap++) begin : g_tap
    lane_tap #(
      .CENTER (tap == CENTER)
    ) u_tap (
      .stage_clock         (stage_clock[9:5]),
      .pixel               (taps[tap * 29 +: 29]),
      .center              (center_copies[tap / 5]),
      .spatial             (spatial[tap * 8 +: 8]),
      .range_weight        (range_weight),
      .range_shift         (range_shift),
      .weight              (weights[tap * 8 +: 8]),
      .weighted_confidence (weighted[tap * 12 +: 12])
    );
  end

  // Weight sums
  lane_weight_sum u_weight_sum (
    .stage_clock   (stage_clock[11:9]),
    .weights       (weights),
    .weighted      (weighted),
    .weight_sum    (weight_sum),
    .weight_zero   (weight_zero),
    .weighted_sum  (weighted_sum)
  );

  // Class statistics
  lane_class_sum u_class_sum (
    .stage_clock  (stage_clock[6:5]),
    .taps         (taps),
    .fg_threshold (fg_threshold),
    .bg_threshold (bg_threshold),
    .class_count  (class_count),
    .class_sum    (class_sum)
  );

  lane_delay #(
    .WIDTH (24),
    .FIRST (5),
    .LAST  (9)
  ) u_center_color_9 (
    .stage_clock (stage_clock),
    .data_in     (center_color),
    .data_out    (center_color_9)
  );

  lane_class_mean u_class_mean (
    .stage_clock         (stage_clock[11:7]),
    .class_count         (class_count),
    .class_sum           (class_sum),
    .center              (center_color_9),
    .background_distance (background_distance),
    .alpha_divisor       (alpha_divisor),
    .boundary            (boundary)
  );

  // Mask and alpha dividers
  lane_divider #(
    .NUMERATOR_WIDTH (17),
    .SCALE           (34),
    .DIVIDEND_WIDTH  (22),
    .DIVISOR_WIDTH   (13)
  ) u_mask_divider (
    .stage_clock (stage_clock[16:12]),
    .numerator   (weighted_sum),
    .divisor     (weight_sum),
    .quotient    (mask_quotient)
  );

  lane_divider #(
    .NUMERATOR_WIDTH (10),
    .SCALE           (510),
    .DIVIDEND_WIDTH  (19),
    .DIVISOR_WIDTH   (11)
  ) u_alpha_divider (
    .stage_clock (stage_clock[16:12]),
    .numerator   (background_distance),
    .divisor     (alpha_divisor),
    .quotient    (alpha_quotient)
  );

  // Carry the select inputs beside the dividers
  lane_delay #(
    .WIDTH (2),
    .FIRST (12),
    .LAST  (16)
  ) u_select_16 (
    .stage_clock (stage_clock),
    .data_in     ({boundary, weight_zero}),
    .data_out    ({boundary_16, weight_zero_16})
  );

  lane_delay #(
    .WIDTH (4),
    .FIRST (5),
    .LAST  (16)
  ) u_center_confidence_16 (
    .stage_clock (stage_clock),
    .data_in     (center_confidence),
    .data_out    (center_confidence_16)
  );

  // Choose alpha, 17 times the centre confidence or the rounded mask
  always_comb begin
    if (boundary_16) begin
      mask_next = 8'((10'(alpha_quotient) + 10'd1) >> 1);
    end else if (weight_zero_16) begin
      mask_next = {center_confidence_16, center_confidence_16};
    end else begin
      mask_next = 8'((10'(mask_quotient) + 10'd1) >> 1);
    end
  end

  // Keep one copy a colour channel, since each fans out to two wide products
  always_ff @(posedge stage_clock[17]) begin
    mask <= {3{mask_next}};
  end

  // Blend
  lane_delay #(
    .WIDTH (24),
    .FIRST (10),
    .LAST  (14)
  ) u_center_color_14 (
    .stage_clock (stage_clock),
    .data_in     (center_color_9),
    .data_out    (center_color_14)
  );

  lane_delay #(
    .WIDTH (32),
    .FIRST (5),
    .LAST  (14)
  ) u_rendered_14 (
    .stage_clock (stage_clock),
    .data_in     (rendered),
    .data_out    (rendered_14)
  );

  lane_blend u_blend (
    .stage_clock (stage_clock[20:15]),
    .camera      (center_color_14),
    .rendered    (rendered_14),
    .mask        (mask),
    .blended     (out_rgb)
  );

  lane_delay #(
    .WIDTH (2),
    .FIRST (5),
    .LAST  (20)
  ) u_tag_20 (
    .stage_clock (stage_clock),
    .data_in     (tag),
    .data_out    (tag_out)
  );

endmodule
