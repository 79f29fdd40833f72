// Input skid buffer

module skid_buffer #(
  parameter int WIDTH = 82
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             reset_early,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             ready_q;
  logic             push;

  assign in_ready = ready_q;
  assign push = in_valid && ready_q;

  // Capture the port into the free entry on every ready cycle, so the entry enable
  // never waits for in_valid from the port.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (ready_q && write_pointer == index) begin
        entry[index] <= in_data;
      end
    end
  end

  // Count the held beats
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  // Move the pointers and register the next ready. The ready falls one cycle ahead of the
  // reset it sees, so that it is low in every cycle of the internal reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      ready_q <= !reset_early;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      ready_q <= count_next != 2'd2 && !reset_early;
    end
  end

  // Present the oldest beat
  assign head_valid = count != 2'd0;
  assign head_data = entry[read_pointer];

  // Check the pop against the held beats
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !pop || head_valid);

endmodule
