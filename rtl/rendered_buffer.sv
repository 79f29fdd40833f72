// Three-row rendered line buffer

module rendered_buffer #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Compared beat (cycle 2)
  input  logic                valid2,
  input  logic [7:0]          address2,
  input  logic [2:0]          rendered_row2,
  input  logic [63:0]         rnd2,

  // Column timing
  input  logic                valid3,
  input  logic                valid4,

  // Rendered pixel of each lane's centre, beside its columns
  output logic [LANES*32-1:0] rnd_center
);

  logic [2:0]  read_row2;
  logic [2:0]  read_select;
  logic [2:0]  write_select;
  logic [2:0]  read_row3;
  logic [2:0]  read_done3;
  logic [63:0] word [3];
  logic [63:0] selected;
  logic [63:0] rnd_hold;
  logic        clk_hold;

  // Read the row two behind the written one and leave the third idle
  assign read_row2 = {rendered_row2[1], rendered_row2[0], rendered_row2[2]};
  assign write_select = {3{valid2}} & rendered_row2;
  assign read_select = {3{valid2}} & read_row2;

  for (genvar physical = 0; physical < 3; physical++) begin : g_row
    sram_256x64 u_macro (
      .clk   (clk),
      .ce    (read_select[physical] || write_select[physical]),
      .we    (write_select[physical]),
      .addr  (address2),
      .wdata (rnd2),
      .rdata (word[physical])
    );
  end

  // Remember which row was read
  always_ff @(posedge clk) begin
    if (valid2) begin
      read_row3 <= read_row2;
    end
  end

  // Select the word read
  always_comb begin
    selected = '0;
    for (int physical = 0; physical < 3; physical++) begin
      if (read_row3[physical]) begin
        selected = selected | word[physical];
      end
    end
  end

  // Keep each word read for the next beat, whose centre pixels it holds
  if (LANES == 1) begin : g_one_lane
    logic [63:0] rnd_read4;
    logic        clk_read4;

    clock_gate u_gate_read4 (
      .clk         (clk),
      .enable      (valid3),
      .test_enable (scan_en),
      .gated_clk   (clk_read4)
    );

    always_ff @(posedge clk_read4) begin
      rnd_read4 <= selected;
    end

    // Hold the previous beat through both of its column cycles
    clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (valid4),
      .test_enable (scan_en),
      .gated_clk   (clk_hold)
    );

    always_ff @(posedge clk_hold) begin
      rnd_hold <= rnd_read4;
    end

    assign rnd_center = valid4 ? rnd_hold[63:32] : rnd_hold[31:0];
  end else begin : g_two_lanes
    clock_gate u_gate_hold (
      .clk         (clk),
      .enable      (valid3),
      .test_enable (scan_en),
      .gated_clk   (clk_hold)
    );

    always_ff @(posedge clk_hold) begin
      rnd_hold <= selected;
    end

    assign rnd_center = rnd_hold;
  end

  // Track the reads for the checks below
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done3 <= 3'd0;
    end else begin
      read_done3 <= read_select;
    end
  end

  // Never read and write one macro in a cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_select & write_select) == 3'd0);

  // Use read data only in the cycle after the read
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !valid3 || read_done3 == read_row3);

endmodule
