// Stage-aligned delay line

module lane_delay #(
  parameter int WIDTH = 1,
  parameter int FIRST = 5,
  parameter int LAST = 5
) (
  input  logic [20:4]      stage_clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Register the data once on each stage clock from FIRST to LAST
  for (genvar stage = FIRST; stage <= LAST; stage++) begin : g_stage
    logic [WIDTH-1:0] data;

    if (stage == FIRST) begin : g_first
      always_ff @(posedge stage_clock[stage]) begin
        data <= data_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[stage]) begin
        data <= g_stage[stage - 1].data;
      end
    end
  end

  assign data_out = g_stage[LAST].data;

endmodule
