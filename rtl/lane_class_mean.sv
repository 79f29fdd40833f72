// Class means and alpha operands

module lane_class_mean (
  input  logic [11:7]           stage_clock,
  input  logic [1:0][4:0]       class_count,
  input  logic [1:0][2:0][12:0] class_sum,
  input  logic [23:0]           center,
  output logic [9:0]            background_distance,
  output logic [10:0]           alpha_divisor,
  output logic                  boundary
);

  // Scale 2^17 / count, rounded up, so that the product shifted right by 17
  // equals the floor division for every count 1..25 and sum 0..6375.
  function automatic logic [17:0] reciprocal(input logic [4:0] count);
    case (count)
      5'd1:    return 18'd131072;
      5'd2:    return 18'd65536;
      5'd3:    return 18'd43691;
      5'd4:    return 18'd32768;
      5'd5:    return 18'd26215;
      5'd6:    return 18'd21846;
      5'd7:    return 18'd18725;
      5'd8:    return 18'd16384;
      5'd9:    return 18'd14564;
      5'd10:   return 18'd13108;
      5'd11:   return 18'd11916;
      5'd12:   return 18'd10923;
      5'd13:   return 18'd10083;
      5'd14:   return 18'd9363;
      5'd15:   return 18'd8739;
      5'd16:   return 18'd8192;
      5'd17:   return 18'd7711;
      5'd18:   return 18'd7282;
      5'd19:   return 18'd6899;
      5'd20:   return 18'd6554;
      5'd21:   return 18'd6242;
      5'd22:   return 18'd5958;
      5'd23:   return 18'd5699;
      5'd24:   return 18'd5462;
      5'd25:   return 18'd5243;
      default: return 18'd0;
    endcase
  endfunction

  function automatic logic [7:0] difference(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  logic [1:0][17:0]            scale;
  logic [1:0][2:0][12:0]       sum;
  logic [1:0]                  present_7;
  logic [1:0]                  present_8;
  logic [1:0]                  present_9;
  logic [1:0]                  present_10;
  logic [1:0][2:0][22:0]       product_low;
  logic [1:0][2:0][19:0]       product_middle;
  logic [1:0][2:0][14:0]       product_high;
  logic [1:0][2:0][24:0]       product;
  logic [1:0][2:0][7:0]        mean;
  logic [1:0][9:0]             distance;

  for (genvar class_index = 0; class_index < 2; class_index++) begin : g_class

    // Look up the reciprocal of the count
    always_ff @(posedge stage_clock[7]) begin
      scale[class_index] <= reciprocal(class_count[class_index]);
      sum[class_index] <= class_sum[class_index];
      present_7[class_index] <= (class_count[class_index] != 5'd0);
    end

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel

      // Multiply by the reciprocal in three parts of the sum. Bits above 24 are
      // dropped, because a class mean never exceeds 255.
      always_ff @(posedge stage_clock[8]) begin
        product_low[class_index][channel] <= sum[class_index][channel][4:0] * scale[class_index];
        product_middle[class_index][channel] <= 20'(sum[class_index][channel][9:5] * scale[class_index]);
        product_high[class_index][channel] <= 15'(sum[class_index][channel][12:10] * scale[class_index]);
      end

      // Add the parts and keep the integer part
      assign product[class_index][channel] = {2'b0, product_low[class_index][channel]}
                                           + {product_middle[class_index][channel], 5'b0}
                                           + {product_high[class_index][channel], 10'b0};

      always_ff @(posedge stage_clock[9]) begin
        mean[class_index][channel] <= product[class_index][channel][24:17];
      end

    end

    // Measure the centre colour's distance from the mean
    always_ff @(posedge stage_clock[10]) begin
      distance[class_index] <= {2'b0, difference(center[7:0], mean[class_index][0])}
                             + {2'b0, difference(center[15:8], mean[class_index][1])}
                             + {2'b0, difference(center[23:16], mean[class_index][2])};
    end

  end

  // Carry the class presence
  always_ff @(posedge stage_clock[8]) begin
    present_8 <= present_7;
  end

  always_ff @(posedge stage_clock[9]) begin
    present_9 <= present_8;
  end

  always_ff @(posedge stage_clock[10]) begin
    present_10 <= present_9;
  end

  // Form the alpha operands and the boundary test
  always_ff @(posedge stage_clock[11]) begin
    alpha_divisor <= {1'b0, distance[0]} + {1'b0, distance[1]};
    background_distance <= distance[1];
    boundary <= present_10[0] & present_10[1] & (|distance);
  end

endmodule
