// Foreground and background class sums

module lane_class_sum (
  input  logic [6:5]            stage_clock,
  input  logic [25*29-1:0]      taps,
  input  logic [3:0]            fg_threshold,
  input  logic [3:0]            bg_threshold,
  output logic [1:0][4:0]       class_count,
  output logic [1:0][2:0][12:0] class_sum
);

  logic [1:0][24:0]           member;
  logic [1:0][4:0][1:0]       left_count_next;
  logic [1:0][4:0][1:0]       right_count_next;
  logic [1:0][4:0][2:0][9:0]  left_sum_next;
  logic [1:0][4:0][2:0][8:0]  right_sum_next;
  logic [1:0][4:0][1:0]       left_count;
  logic [1:0][4:0][1:0]       right_count;
  logic [1:0][4:0][2:0][9:0]  left_sum;
  logic [1:0][4:0][2:0][8:0]  right_sum;
  logic [1:0][4:0]            class_count_next;
  logic [1:0][2:0][12:0]      class_sum_next;

  // Class each tap with depth, foreground as 0 and background as 1
  for (genvar tap = 0; tap < 25; tap++) begin : g_member
    assign member[0][tap] = taps[tap * 29 + 24] & (taps[tap * 29 + 25 +: 4] >= fg_threshold);
    assign member[1][tap] = taps[tap * 29 + 24] & (taps[tap * 29 + 25 +: 4] <= bg_threshold);
  end

  // Count and sum the members of each row in a left group of three columns
  // and a right group of two, to keep this stage short
  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      for (int row = 0; row < 5; row++) begin
        left_count_next[class_index][row] = 2'd0;
        right_count_next[class_index][row] = 2'd0;
        for (int column = 0; column < 3; column++) begin
          left_count_next[class_index][row] += {1'b0, member[class_index][row * 5 + column]};
        end
        for (int column = 3; column < 5; column++) begin
          right_count_next[class_index][row] += {1'b0, member[class_index][row * 5 + column]};
        end

        for (int channel = 0; channel < 3; channel++) begin
          left_sum_next[class_index][row][channel] = 10'd0;
          right_sum_next[class_index][row][channel] = 9'd0;
          for (int column = 0; column < 3; column++) begin
            if (member[class_index][row * 5 + column]) begin
              left_sum_next[class_index][row][channel] += {2'b0, taps[(row * 5 + column) * 29 + channel * 8 +: 8]};
            end
          end
          for (int column = 3; column < 5; column++) begin
            if (member[class_index][row * 5 + column]) begin
              right_sum_next[class_index][row][channel] += {1'b0, taps[(row * 5 + column) * 29 + channel * 8 +: 8]};
            end
          end
        end
      end
    end
  end

  always_ff @(posedge stage_clock[5]) begin
    left_count <= left_count_next;
    right_count <= right_count_next;
    left_sum <= left_sum_next;
    right_sum <= right_sum_next;
  end

  // Add the groups of all rows
  always_comb begin
    for (int class_index = 0; class_index < 2; class_index++) begin
      class_count_next[class_index] = 5'd0;
      for (int row = 0; row < 5; row++) begin
        class_count_next[class_index] += {3'b0, left_count[class_index][row]};
        class_count_next[class_index] += {3'b0, right_count[class_index][row]};
      end

      for (int channel = 0; channel < 3; channel++) begin
        class_sum_next[class_index][channel] = 13'd0;
        for (int row = 0; row < 5; row++) begin
          class_sum_next[class_index][channel] += {3'b0, left_sum[class_index][row][channel]};
          class_sum_next[class_index][channel] += {4'b0, right_sum[class_index][row][channel]};
        end
      end
    end
  end

  always_ff @(posedge stage_clock[6]) begin
    class_count <= class_count_next;
    class_sum <= class_sum_next;
  end

endmodule
