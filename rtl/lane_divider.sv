// Two-bit-a-stage divider

module lane_divider #(
  parameter int NUMERATOR_WIDTH = 17,
  parameter int SCALE = 34,
  parameter int DIVIDEND_WIDTH = 22,
  parameter int DIVISOR_WIDTH = 13
) (
  input  logic [16:12]               stage_clock,
  input  logic [NUMERATOR_WIDTH-1:0] numerator,
  input  logic [DIVISOR_WIDTH-1:0]   divisor,
  output logic [8:0]                 quotient
);

  // The dividend is SCALE times the numerator. Its quotient must stay below 512,
  // so the top stage yields one bit, and after the stage of weight 4^j the
  // remainder stays below divisor * 4^j.
  localparam int D = DIVISOR_WIDTH;

  logic [DIVIDEND_WIDTH-1:0] dividend;

  logic [D+9:0]   dividend_wide;
  logic [D:0]     top_partial;
  logic [D:0]     top_difference;
  logic           top_bit;

  logic [D-1:0]   divisor_12;
  logic [D-1:0]   divisor_13;
  logic [D-1:0]   divisor_14;
  logic [D-1:0]   divisor_15;
  logic [D+1:0]   divisor_triple_12;
  logic [D+1:0]   divisor_triple_13;
  logic [D+1:0]   divisor_triple_14;
  logic [D+1:0]   divisor_triple_15;

  logic [D+7:0]   remainder_12;
  logic [D+5:0]   remainder_13;
  logic [D+3:0]   remainder_14;
  logic [D+1:0]   remainder_15;

  logic [0:0]     quotient_12;
  logic [2:0]     quotient_13;
  logic [4:0]     quotient_14;
  logic [6:0]     quotient_15;

  logic [1:0]     digit_13;
  logic [1:0]     digit_14;
  logic [1:0]     digit_15;
  logic [1:0]     digit_16;
  logic [D-1:0]   next_13;
  logic [D-1:0]   next_14;
  logic [D-1:0]   next_15;
  logic [D-1:0]   next_16;

  // Scale the numerator and find quotient bit 8
  assign dividend = DIVIDEND_WIDTH'(numerator * SCALE);
  assign dividend_wide = {{(D + 10 - DIVIDEND_WIDTH){1'b0}}, dividend};
  assign top_partial = dividend_wide[D+8:8];
  assign top_difference = top_partial - {1'b0, divisor};
  assign top_bit = (top_partial >= {1'b0, divisor});

  always_ff @(posedge stage_clock[12]) begin
    quotient_12 <= top_bit;
    remainder_12 <= {top_bit ? top_difference[D-1:0] : top_partial[D-1:0], dividend_wide[7:0]};
    divisor_12 <= divisor;
    divisor_triple_12 <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
  end

  // Find bits 7 and 6
  lane_divider_digit #(.DIVISOR_WIDTH(D)) u_digit_13 (
    .partial        (remainder_12[D+7:6]),
    .divisor        (divisor_12),
    .divisor_triple (divisor_triple_12),
    .digit          (digit_13),
    .remainder      (next_13)
  );

  always_ff @(posedge stage_clock[13]) begin
    quotient_13 <= {quotient_12, digit_13};
    remainder_13 <= {next_13, remainder_12[5:0]};
    divisor_13 <= divisor_12;
    divisor_triple_13 <= divisor_triple_12;
  end

  // Find bits 5 and 4
  lane_divider_digit #(.DIVISOR_WIDTH(D)) u_digit_14 (
    .partial        (remainder_13[D+5:4]),
    .divisor        (divisor_13),
    .divisor_triple (divisor_triple_13),
    .digit          (digit_14),
    .remainder      (next_14)
  );

  always_ff @(posedge stage_clock[14]) begin
    quotient_14 <= {quotient_13, digit_14};
    remainder_14 <= {next_14, remainder_13[3:0]};
    divisor_14 <= divisor_13;
    divisor_triple_14 <= divisor_triple_13;
  end

  // Find bits 3 and 2
  lane_divider_digit #(.DIVISOR_WIDTH(D)) u_digit_15 (
    .partial        (remainder_14[D+3:2]),
    .divisor        (divisor_14),
    .divisor_triple (divisor_triple_14),
    .digit          (digit_15),
    .remainder      (next_15)
  );

  always_ff @(posedge stage_clock[15]) begin
    quotient_15 <= {quotient_14, digit_15};
    remainder_15 <= {next_15, remainder_14[1:0]};
    divisor_15 <= divisor_14;
    divisor_triple_15 <= divisor_triple_14;
  end

  // Find bits 1 and 0
  lane_divider_digit #(.DIVISOR_WIDTH(D)) u_digit_16 (
    .partial        (remainder_15),
    .divisor        (divisor_15),
    .divisor_triple (divisor_triple_15),
    .digit          (digit_16),
    .remainder      (next_16)
  );

  always_ff @(posedge stage_clock[16]) begin
    quotient <= {quotient_15, digit_16};
  end

endmodule
