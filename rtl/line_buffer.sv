// Five-row camera line buffer

module line_buffer (
  input  logic            clk,
  input  logic            rst,

  // Compared beat (cycle 2)
  input  logic            valid2,
  input  logic [7:0]      address2,
  input  logic [4:0]      line_row2,
  input  logic [87:0]     pixel2,

  // Older rows, oldest first (cycle 3)
  input  logic            valid3,
  output logic [4*88-1:0] rows3
);

  logic [4:0]  read_select;
  logic [4:0]  write_select;
  logic [4:0]  write_row3;
  logic [4:0]  read_done3;
  logic [87:0] word [5];

  // Write the current row and read the four others at one address
  assign write_select = {5{valid2}} & line_row2;
  assign read_select = {5{valid2}} & ~line_row2;

  for (genvar physical = 0; physical < 5; physical++) begin : g_row
    logic [63:0] low_data;
    logic [31:0] high_data;

    sram_256x64 u_low (
      .clk   (clk),
      .ce    (read_select[physical] || write_select[physical]),
      .we    (write_select[physical]),
      .addr  (address2),
      .wdata (pixel2[63:0]),
      .rdata (low_data)
    );

    sram_256x32 u_high (
      .clk   (clk),
      .ce    (read_select[physical] || write_select[physical]),
      .we    (write_select[physical]),
      .addr  (address2),
      .wdata ({8'd0, pixel2[87:64]}),
      .rdata (high_data)
    );

    assign word[physical] = {high_data[23:0], low_data};
  end

  // Remember which row was written for the rotation
  always_ff @(posedge clk) begin
    if (valid2) begin
      write_row3 <= line_row2;
    end
  end

  // Rotate the rows so that the oldest, the one after the written row, comes first
  for (genvar window_row = 0; window_row < 4; window_row++) begin : g_window_row
    logic [87:0] selected;

    always_comb begin
      selected = '0;
      for (int physical = 0; physical < 5; physical++) begin
        if (write_row3[(physical + 4 - window_row) % 5]) begin
          selected = selected | word[physical];
        end
      end
    end

    assign rows3[window_row * 88 +: 88] = selected;
  end

  // Track the reads for the checks below
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done3 <= 5'd0;
    end else begin
      read_done3 <= read_select;
    end
  end

  // Never read and write one macro in a cycle
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (read_select & write_select) == 5'd0);

  // Use read data only in the cycle after the read
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !valid3 || read_done3 == ~write_row3);

endmodule
