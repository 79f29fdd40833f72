// Window column feed

module column_feed #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Compared beat (cycle 2)
  input  logic                  valid2,
  input  logic [87:0]           pixel2,
  input  logic                  visible2,
  input  logic [1:0]            tag2,

  // Older rows from the line buffer, oldest first (cycle 3)
  input  logic [4*88-1:0]       rows3,

  // Column timing
  output logic                  valid3,
  output logic                  valid4,

  // Lane inputs
  output logic                  column_valid,
  output logic                  center_visible,
  output logic [1:0]            tag_in,
  output logic [LANES*5*29-1:0] columns
);

  logic [28:0] live2 [2];
  logic [28:0] live3 [2];
  logic        visible3;
  logic [1:0]  tag3;
  logic [28:0] beat_columns [2][5];
  logic        clk_stage3;

  // Convert a buffer pixel to a tap: {conf, valid, B, G, R}
  function automatic logic [28:0] tap(input logic [43:0] pixel);
    return {pixel[43:40], pixel[39:24] != 16'd0, pixel[23:0]};
  endfunction

  assign live2[0] = tap(pixel2[43:0]);
  assign live2[1] = tap(pixel2[87:44]);

  // Delay the live row to meet the read data
  clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    live3 <= live2;
    visible3 <= visible2;
    tag3 <= tag2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  // Order each column from the oldest row down to the live one
  for (genvar column = 0; column < 2; column++) begin : g_column
    for (genvar row = 0; row < 4; row++) begin : g_row
      assign beat_columns[column][row] = tap(rows3[row * 88 + column * 44 +: 44]);
    end
    assign beat_columns[column][4] = live3[column];
  end

  if (LANES == 1) begin : g_one_lane
    logic [28:0] second4 [5];
    logic        visible4;
    logic [1:0]  tag4;
    logic        clk_stage4;

    // Keep the right column for the following cycle
    clock_gate u_gate_stage4 (
      .clk         (clk),
      .enable      (valid3),
      .test_enable (scan_en),
      .gated_clk   (clk_stage4)
    );

    always_ff @(posedge clk_stage4) begin
      second4 <= beat_columns[1];
      visible4 <= visible3;
      tag4 <= tag3;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid4 <= 1'b0;
      end else begin
        valid4 <= valid3;
      end
    end

    // Shift the left column in cycle 3 and the right one in cycle 4
    for (genvar row = 0; row < 5; row++) begin : g_row
      assign columns[row * 29 +: 29] = valid4 ? second4[row] : beat_columns[0][row];
    end

    assign column_valid = valid3 || valid4;
    assign center_visible = (valid3 && visible3) || (valid4 && visible4);
    assign tag_in = valid4 ? tag4 : tag3;
  end else begin : g_two_lanes
    for (genvar column = 0; column < 2; column++) begin : g_column
      for (genvar row = 0; row < 5; row++) begin : g_row
        assign columns[(column * 5 + row) * 29 +: 29] = beat_columns[column][row];
      end
    end

    assign valid4 = 1'b0;
    assign column_valid = valid3;
    assign center_visible = valid3 && visible3;
    assign tag_in = tag3;
  end

endmodule
