// Weight and weighted-confidence sums

module lane_weight_sum (
  input  logic [11:9]      stage_clock,
  input  logic [25*8-1:0]  weights,
  input  logic [25*12-1:0] weighted,
  output logic [12:0]      weight_sum,
  output logic             weight_zero,
  output logic [16:0]      weighted_sum
);

  logic [10:0] row_weight [5];
  logic [12:0] weight_total;
  logic [14:0] row_weighted [5];
  logic [16:0] weighted_total;

  // Sum each row of weights
  for (genvar row = 0; row < 5; row++) begin : g_weight_row
    always_ff @(posedge stage_clock[9]) begin
      row_weight[row] <= {3'b0, weights[(row * 5 + 0) * 8 +: 8]}
                       + {3'b0, weights[(row * 5 + 1) * 8 +: 8]}
                       + {3'b0, weights[(row * 5 + 2) * 8 +: 8]}
                       + {3'b0, weights[(row * 5 + 3) * 8 +: 8]}
                       + {3'b0, weights[(row * 5 + 4) * 8 +: 8]};
    end
  end

  // Sum the rows of weights
  always_ff @(posedge stage_clock[10]) begin
    weight_total <= {2'b0, row_weight[0]}
                  + {2'b0, row_weight[1]}
                  + {2'b0, row_weight[2]}
                  + {2'b0, row_weight[3]}
                  + {2'b0, row_weight[4]};
  end

  // Sum each row of weighted confidences
  for (genvar row = 0; row < 5; row++) begin : g_weighted_row
    always_ff @(posedge stage_clock[10]) begin
      row_weighted[row] <= {3'b0, weighted[(row * 5 + 0) * 12 +: 12]}
                         + {3'b0, weighted[(row * 5 + 1) * 12 +: 12]}
                         + {3'b0, weighted[(row * 5 + 2) * 12 +: 12]}
                         + {3'b0, weighted[(row * 5 + 3) * 12 +: 12]}
                         + {3'b0, weighted[(row * 5 + 4) * 12 +: 12]};
    end
  end

  // Sum the rows of weighted confidences
  assign weighted_total = {2'b0, row_weighted[0]}
                        + {2'b0, row_weighted[1]}
                        + {2'b0, row_weighted[2]}
                        + {2'b0, row_weighted[3]}
                        + {2'b0, row_weighted[4]};

  always_ff @(posedge stage_clock[11]) begin
    weight_sum <= weight_total;
    weight_zero <= (weight_total == 13'd0);
    weighted_sum <= weighted_total;
  end

endmodule
