// Radix-4 quotient digit

module lane_divider_digit #(
  parameter int DIVISOR_WIDTH = 13
) (
  input  logic [DIVISOR_WIDTH+1:0] partial,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  input  logic [DIVISOR_WIDTH+1:0] divisor_triple,
  output logic [1:0]               digit,
  output logic [DIVISOR_WIDTH-1:0] remainder
);

  logic [DIVISOR_WIDTH+2:0] minus_single;
  logic [DIVISOR_WIDTH+2:0] minus_double;
  logic [DIVISOR_WIDTH+2:0] minus_triple;

  // Try all three multiples at once
  assign minus_single = {1'b0, partial} - {3'b0, divisor};
  assign minus_double = {1'b0, partial} - {2'b0, divisor, 1'b0};
  assign minus_triple = {1'b0, partial} - {1'b0, divisor_triple};

  // Take the largest multiple that does not borrow
  always_comb begin
    if (!minus_triple[DIVISOR_WIDTH+2]) begin
      digit = 2'd3;
      remainder = minus_triple[DIVISOR_WIDTH-1:0];
    end else if (!minus_double[DIVISOR_WIDTH+2]) begin
      digit = 2'd2;
      remainder = minus_double[DIVISOR_WIDTH-1:0];
    end else if (!minus_single[DIVISOR_WIDTH+2]) begin
      digit = 2'd1;
      remainder = minus_single[DIVISOR_WIDTH-1:0];
    end else begin
      digit = 2'd0;
      remainder = partial[DIVISOR_WIDTH-1:0];
    end
  end

endmodule
