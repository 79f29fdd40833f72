// Core copy of the settings

module settings_copy #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               load,

  // Register file values
  input  logic               csr_enable,
  input  logic [8:0]         csr_row_beats,
  input  logic [11:0]        csr_rows,
  input  logic [15:0]        csr_bias,
  input  logic [3:0]         csr_conf_shift,
  input  logic [2:0]         csr_range_shift,
  input  logic [3:0]         csr_fg_threshold,
  input  logic [3:0]         csr_bg_threshold,
  input  logic [199:0]       csr_spatial,
  input  logic [127:0]       csr_range_weight,

  // Values held for the stripe
  output logic               enable,
  output logic [7:0]         last_beat,
  output logic [7:0]         tlast_beat,
  output logic [11:0]        last_row,
  output logic [15:0]        bias,
  output logic [3:0]         conf_shift,
  output logic [LANES*3-1:0] range_shift,
  output logic [LANES*4-1:0] fg_threshold,
  output logic [LANES*4-1:0] bg_threshold,
  output logic [199:0]       spatial,
  output logic [127:0]       range_weight
);

  logic [8:0] last_beat_wide;
  logic [8:0] tlast_beat_wide;

  // Derive the counter limits from the geometry
  assign last_beat_wide = csr_row_beats - 9'd1;
  assign tlast_beat_wide = csr_row_beats - 9'd2;

  // Copy while no stripe is in progress
  always_ff @(posedge clk) begin
    if (load) begin
      enable <= csr_enable;
      last_beat <= last_beat_wide[7:0];
      tlast_beat <= tlast_beat_wide[7:0];
      last_row <= csr_rows - 12'd1;
      bias <= csr_bias;
      conf_shift <= csr_conf_shift;
      spatial <= csr_spatial;
      range_weight <= csr_range_weight;
    end
  end

  // Give each lane its own copy of the class thresholds and the range shift, since each one
  // reaches every tap of the lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (load) begin
        range_shift[lane * 3 +: 3] <= csr_range_shift;
        fg_threshold[lane * 4 +: 4] <= csr_fg_threshold;
        bg_threshold[lane * 4 +: 4] <= csr_bg_threshold;
      end
    end
  end

endmodule
