// Input register and depth compare

module compare_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Skid buffer heads (cycle 0)
  input  logic [79:0] cam_head_data,
  input  logic [95:0] rnd_head_data,

  // Settings copy
  input  logic [15:0] bias,
  input  logic [3:0]  conf_shift,

  // Beat control (cycle 1)
  input  logic        valid1,
  input  logic [7:0]  address1,
  input  logic [4:0]  line_row1,
  input  logic [2:0]  rendered_row1,
  input  logic        visible1,
  input  logic [1:0]  tag1,

  // Compared beat (cycle 2)
  output logic        valid2,
  output logic [87:0] pixel2,
  output logic [63:0] rnd2,
  output logic [7:0]  address2,
  output logic [4:0]  line_row2,
  output logic [2:0]  rendered_row2,
  output logic        visible2,
  output logic [1:0]  tag2
);

  logic [79:0] cam1;
  logic [95:0] rnd1;
  logic [3:0]  conf [2];
  logic        clk_stage2;

  // Load the heads every cycle and let the take set the valid
  always_ff @(posedge clk) begin
    cam1 <= cam_head_data;
    rnd1 <= rnd_head_data;
  end

  // Compute the confidence of each pixel
  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    logic [15:0]        depth_cam;
    logic [15:0]        depth_rnd;
    logic signed [17:0] difference;
    logic signed [17:0] shifted;

    assign depth_cam = cam1[pixel * 40 + 24 +: 16];
    assign depth_rnd = rnd1[pixel * 48 + 32 +: 16];
    assign difference = $signed({2'b00, depth_rnd}) - $signed({2'b00, depth_cam}) - $signed({{2{bias[15]}}, bias});
    assign shifted = difference >>> conf_shift;

    // Clamp to 0..15, and give no confidence without a camera depth
    always_comb begin
      if (depth_cam == 16'd0 || shifted < 0) begin
        conf[pixel] = 4'd0;
      end else if (shifted > 18'sd15) begin
        conf[pixel] = 4'd15;
      end else begin
        conf[pixel] = shifted[3:0];
      end
    end
  end

  // Gate the compare registers on the input valid
  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  // Register the buffer words and the beat position
  always_ff @(posedge clk_stage2) begin
    pixel2 <= {conf[1], cam1[79:40], conf[0], cam1[39:0]};
    rnd2 <= {rnd1[79:48], rnd1[31:0]};
    address2 <= address1;
    line_row2 <= line_row1;
    rendered_row2 <= rendered_row1;
    visible2 <= visible1;
    tag2 <= tag1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

endmodule
