// Lane window copy

module lane_window #(
  parameter int LANES = 2,
  parameter int LANE_INDEX = 0
) (
  input  logic                  clock,
  input  logic [LANES*5*29-1:0] columns,
  output logic [25*29-1:0]      taps,
  output logic [4:0][23:0]      center_copies
);

  localparam int WIDTH = LANES + 4;
  localparam int CENTER_COLUMN = LANE_INDEX + 2;

  logic [28:0] pixel [WIDTH][5];

  // Shift by LANES columns and append the new ones
  for (genvar column = 0; column < WIDTH; column++) begin : g_column
    for (genvar row = 0; row < 5; row++) begin : g_row
      if (column < 4) begin : g_shift
        always_ff @(posedge clock) begin
          pixel[column][row] <= pixel[column + LANES][row];
        end
      end else begin : g_load
        always_ff @(posedge clock) begin
          pixel[column][row] <= columns[((column - 4) * 5 + row) * 29 +: 29];
        end
      end
    end
  end

  // Copy the centre colour once a tap row, since it fans out to every tap.
  // The centre column always loads from inside the window.
  always_ff @(posedge clock) begin
    center_copies <= {5{pixel[CENTER_COLUMN + LANES][2][23:0]}};
  end

  // Pick this lane's 5x5 taps, row-major
  for (genvar row = 0; row < 5; row++) begin : g_tap_row
    for (genvar column = 0; column < 5; column++) begin : g_tap_column
      assign taps[(row * 5 + column) * 29 +: 29] = pixel[LANE_INDEX + column][row];
    end
  end

endmodule
