// Camera and rendered colour blend

module lane_blend (
  input  logic [20:15]    stage_clock,
  input  logic [23:0]     camera,
  input  logic [31:0]     rendered,
  input  logic [2:0][7:0] mask,
  output logic [23:0]     blended
);

  // Rounded and saturated division by 65025 as a multiply by 2^40 / 65025,
  // rounded up, which is exact for every numerator below 256 * 65025.
  localparam logic [24:0] RECIPROCAL = 25'd16909061;
  localparam int RECIPROCAL_SHIFT = 40;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel

    logic [11:0]        alpha_low;
    logic [11:0]        alpha_high;
    logic [7:0]         camera_15;
    logic [7:0]         virtual_15;
    logic [16:0]        base;
    logic signed [17:0] slope;
    logic [16:0]        base_17;
    logic signed [17:0] slope_17;
    logic [24:0]        scaled_base;
    logic signed [22:0] partial_low;
    logic signed [22:0] partial_high;
    logic signed [26:0] numerator_sum;
    logic [24:0]        numerator;
    logic [49:0]        quotient_wide;
    logic [9:0]         quotient;

    // Multiply camera by rendered alpha in two halves
    always_ff @(posedge stage_clock[15]) begin
      alpha_low <= rendered[27:24] * camera[channel * 8 +: 8];
      alpha_high <= rendered[31:28] * camera[channel * 8 +: 8];
      camera_15 <= camera[channel * 8 +: 8];
      virtual_15 <= rendered[channel * 8 +: 8];
    end

    // Split N into 255 * base + m * slope, with base = 255 * virt + (255 - a) * cam
    always_ff @(posedge stage_clock[16]) begin
      base <= {1'b0, camera_15, 8'b0} + {1'b0, virtual_15, 8'b0} - {9'b0, camera_15} - {9'b0, virtual_15}
            - {5'b0, alpha_low} - {1'b0, alpha_high, 4'b0};
      slope <= $signed({6'b0, alpha_low}) + $signed({2'b0, alpha_high, 4'b0}) - $signed({2'b0, virtual_15, 8'b0})
             + $signed({10'b0, virtual_15});
    end

    // Wait for the mask
    always_ff @(posedge stage_clock[17]) begin
      base_17 <= base;
      slope_17 <= slope;
    end

    // Multiply the slope by the mask in two halves
    always_ff @(posedge stage_clock[18]) begin
      scaled_base <= {base_17, 8'b0} - {8'b0, base_17};
      partial_low <= $signed({1'b0, mask[channel][3:0]}) * slope_17;
      partial_high <= $signed({1'b0, mask[channel][7:4]}) * slope_17;
    end

    // Add the terms and half the divisor for rounding
    assign numerator_sum = $signed({2'b0, scaled_base}) + 27'(partial_low) + (27'(partial_high) <<< 4) + 27'sd32512;

    always_ff @(posedge stage_clock[19]) begin
      numerator <= numerator_sum[24:0];
    end

    // Divide and saturate
    assign quotient_wide = numerator * RECIPROCAL;
    assign quotient = quotient_wide[RECIPROCAL_SHIFT +: 10];

    always_ff @(posedge stage_clock[20]) begin
      blended[channel * 8 +: 8] <= (quotient > 10'd255) ? 8'd255 : quotient[7:0];
    end

  end

endmodule
