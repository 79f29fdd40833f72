// Reset register tree

module reset_sync #(
  parameter int COPIES = 4
) (
  input  logic              clk,
  input  logic              reset_n,
  output logic [COPIES-1:0] reset
);

  logic reset_n_q;

  // Register the port once
  always_ff @(posedge clk) begin
    reset_n_q <= reset_n;
  end

  // Duplicate the second stage to split the fanout
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    always_ff @(posedge clk) begin
      reset[copy] <= !reset_n_q;
    end
  end

endmodule
