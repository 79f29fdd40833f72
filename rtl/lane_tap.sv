// Bilateral filter tap

module lane_tap #(
  parameter bit CENTER = 1'b0
) (
  input  logic [9:5]   stage_clock,
  input  logic [28:0]  pixel,
  input  logic [23:0]  center,
  input  logic [7:0]   spatial,
  input  logic [127:0] range_weight,
  input  logic [2:0]   range_shift,
  output logic [7:0]   weight,
  output logic [11:0]  weighted_confidence
);

  function automatic logic [7:0] difference(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  logic [8:0]  red_green_distance;
  logic [7:0]  blue_distance;
  logic [9:0]  color_distance;
  logic        tap_valid;
  logic [3:0]  confidence_5;
  logic [3:0]  confidence_6;
  logic [3:0]  confidence_7;
  logic [3:0]  confidence_8;
  logic [9:0]  shifted_distance;
  logic [3:0]  range_index;
  logic [7:0]  range_value;
  logic [11:0] product_low;
  logic [11:0] product_high;
  logic [15:0] product;

  // Take absolute colour differences, which are 0 at the centre tap
  if (CENTER) begin : g_center
    assign red_green_distance = 9'd0;
    assign blue_distance = 8'd0;
  end else begin : g_distance
    always_ff @(posedge stage_clock[5]) begin
      red_green_distance <= {1'b0, difference(pixel[7:0], center[7:0])}
                          + {1'b0, difference(pixel[15:8], center[15:8])};
      blue_distance <= difference(pixel[23:16], center[23:16]);
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    tap_valid <= pixel[24];
    confidence_5 <= pixel[28:25];
  end

  // Finish the sum and look up the range weight
  assign color_distance = {1'b0, red_green_distance} + {2'b0, blue_distance};
  assign shifted_distance = color_distance >> range_shift;
  assign range_index = (shifted_distance > 10'd15) ? 4'd15 : shifted_distance[3:0];

  // Zero the range weight of a tap without depth, so its weight rounds to 0
  always_ff @(posedge stage_clock[6]) begin
    range_value <= tap_valid ? range_weight[range_index * 8 +: 8] : 8'd0;
    confidence_6 <= confidence_5;
  end

  // Multiply spatial by range in two halves
  always_ff @(posedge stage_clock[7]) begin
    product_low <= spatial * range_value[3:0];
    product_high <= spatial * range_value[7:4];
    confidence_7 <= confidence_6;
  end

  // Add the halves and round
  assign product = {4'b0, product_low} + {product_high, 4'b0} + 16'd128;

  always_ff @(posedge stage_clock[8]) begin
    weight <= product[15:8];
    confidence_8 <= confidence_7;
  end

  // Weight the confidence
  always_ff @(posedge stage_clock[9]) begin
    weighted_confidence <= weight * confidence_8;
  end

endmodule
