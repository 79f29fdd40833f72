// AXI4-Lite register file

module csr_regfile (
  input  logic         csr_clk,
  input  logic         csr_rst,

  // Write address, data and response
  input  logic         csr_awvalid,
  output logic         csr_awready,
  input  logic [11:0]  csr_awaddr,
  input  logic         csr_wvalid,
  output logic         csr_wready,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_bvalid,
  input  logic         csr_bready,
  output logic [1:0]   csr_bresp,

  // Read address and data
  input  logic         csr_arvalid,
  output logic         csr_arready,
  input  logic [11:0]  csr_araddr,
  output logic         csr_rvalid,
  input  logic         csr_rready,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,

  // Status levels from the core and their clear requests
  input  logic         busy,
  input  logic [2:0]   error_flags,
  output logic [2:0]   clear_request,

  // Settings
  output logic         enable,
  output logic [8:0]   row_beats,
  output logic [11:0]  rows,
  output logic [15:0]  bias,
  output logic [3:0]   conf_shift,
  output logic [2:0]   range_shift,
  output logic [3:0]   fg_threshold,
  output logic [3:0]   bg_threshold,
  output logic [199:0] spatial,
  output logic [127:0] range_weight
);

  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] GEOMETRY = 10'h002;
  localparam logic [9:0] DEPTH = 10'h003;
  localparam logic [9:0] FILTER = 10'h004;
  localparam logic [9:0] SPATIAL = 10'h010;
  localparam logic [9:0] RANGE = 10'h040;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [9:0]  write_address;
  logic [9:0]  read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        perform_write;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic [31:0] merged;
  logic [31:0] geometry;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        write_mapped;

  // Hold every ready and valid low while in reset
  assign csr_awready = awready_q && !csr_rst;
  assign csr_wready = wready_q && !csr_rst;
  assign csr_arready = arready_q && !csr_rst;
  assign csr_bvalid = bvalid_q && !csr_rst;
  assign csr_rvalid = rvalid_q && !csr_rst;
  assign aw_handshake = csr_awvalid && csr_awready;
  assign w_handshake = csr_wvalid && csr_wready;
  assign ar_handshake = csr_arvalid && csr_arready;

  // Perform the write on the edge after both halves are held
  assign perform_write = aw_held && w_held;
  assign aw_held_next = !perform_write && (aw_held || aw_handshake);
  assign w_held_next = !perform_write && (w_held || w_handshake);
  assign bvalid_next = perform_write || (bvalid_q && !csr_bready);
  assign rvalid_next = ar_held || (rvalid_q && !csr_rready);

  // Hold the write halves and respond
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      bvalid_q <= 1'b0;
      csr_bresp <= OKAY;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      awready_q <= !aw_held_next && !bvalid_next;
      wready_q <= !w_held_next && !bvalid_next;
      bvalid_q <= bvalid_next;
      if (perform_write) begin
        csr_bresp <= write_mapped ? OKAY : SLVERR;
      end
    end
  end

  always_ff @(posedge csr_clk) begin
    if (aw_handshake) begin
      write_address <= csr_awaddr[11:2];
    end
    if (w_handshake) begin
      write_data <= csr_wdata;
      write_strobe <= csr_wstrb;
    end
  end

  // Serve the read channel
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      ar_held <= 1'b0;
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
      csr_rresp <= OKAY;
      csr_rdata <= 32'd0;
    end else begin
      ar_held <= ar_handshake;
      arready_q <= !ar_handshake && !rvalid_next;
      rvalid_q <= rvalid_next;
      if (ar_held) begin
        csr_rdata <= read_value;
        csr_rresp <= read_mapped ? OKAY : SLVERR;
      end
    end
  end

  always_ff @(posedge csr_clk) begin
    if (ar_handshake) begin
      read_address <= csr_araddr[11:2];
    end
  end

  // Merge the strobed bytes into the addressed register
  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input  logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge[lane * 8 +: 8] = strobe[lane] ? new_value[lane * 8 +: 8] : old_value[lane * 8 +: 8];
    end
  endfunction

  assign geometry = {4'd0, rows, 7'd0, row_beats};
  assign merged = merge(geometry, write_data, write_strobe);

  // Decode the write address
  always_comb begin
    write_mapped = 1'b0;
    if (write_address <= FILTER) begin
      write_mapped = 1'b1;
    end else if (write_address >= SPATIAL && write_address < SPATIAL + 10'd25) begin
      write_mapped = 1'b1;
    end else if (write_address >= RANGE && write_address < RANGE + 10'd16) begin
      write_mapped = 1'b1;
    end
  end

  // Store the control, geometry and depth registers
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      enable <= 1'b0;
      row_beats <= 9'd256;
      rows <= 12'd2564;
      bias <= 16'd0;
      conf_shift <= 4'd0;
      range_shift <= 3'd0;
      fg_threshold <= 4'd0;
      bg_threshold <= 4'd0;
    end else if (perform_write) begin
      if (write_address == CTRL && write_strobe[0]) begin
        enable <= write_data[0];
      end

      // Clamp the geometry as it is stored
      if (write_address == GEOMETRY) begin
        if (merged[8:0] < 9'd5) begin
          row_beats <= 9'd5;
        end else if (merged[8:0] > 9'd256) begin
          row_beats <= 9'd256;
        end else begin
          row_beats <= merged[8:0];
        end
        if (merged[27:16] == 12'd0) begin
          rows <= 12'd1;
        end else begin
          rows <= merged[27:16];
        end
      end

      if (write_address == DEPTH) begin
        if (write_strobe[0]) begin
          bias[7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          bias[15:8] <= write_data[15:8];
        end
        if (write_strobe[2]) begin
          conf_shift <= write_data[19:16];
        end
      end

      if (write_address == FILTER) begin
        if (write_strobe[0]) begin
          range_shift <= write_data[2:0];
        end
        if (write_strobe[1]) begin
          fg_threshold <= write_data[11:8];
        end
        if (write_strobe[2]) begin
          bg_threshold <= write_data[19:16];
        end
      end
    end
  end

  // Store the table registers
  for (genvar index = 0; index < 25; index++) begin : g_spatial
    always_ff @(posedge csr_clk) begin
      if (csr_rst) begin
        spatial[index * 8 +: 8] <= 8'd0;
      end else if (perform_write && write_address == SPATIAL + 10'(index) && write_strobe[0]) begin
        spatial[index * 8 +: 8] <= write_data[7:0];
      end
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_range
    always_ff @(posedge csr_clk) begin
      if (csr_rst) begin
        range_weight[index * 8 +: 8] <= 8'd0;
      end else if (perform_write && write_address == RANGE + 10'(index) && write_strobe[0]) begin
        range_weight[index * 8 +: 8] <= write_data[7:0];
      end
    end
  end

  // Raise a clear request for one cycle per flag written with 1
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      clear_request <= 3'b000;
    end else if (perform_write && write_address == STATUS && write_strobe[0]) begin
      clear_request <= write_data[3:1];
    end else begin
      clear_request <= 3'b000;
    end
  end

  // Decode the read address
  always_comb begin
    read_value = 32'd0;
    read_mapped = 1'b0;

    case (read_address)
      CTRL: begin
        read_value = {31'd0, enable};
        read_mapped = 1'b1;
      end
      STATUS: begin
        read_value = {28'd0, error_flags, busy};
        read_mapped = 1'b1;
      end
      GEOMETRY: begin
        read_value = geometry;
        read_mapped = 1'b1;
      end
      DEPTH: begin
        read_value = {12'd0, conf_shift, bias};
        read_mapped = 1'b1;
      end
      FILTER: begin
        read_value = {12'd0, bg_threshold, 4'd0, fg_threshold, 5'd0, range_shift};
        read_mapped = 1'b1;
      end
      default: begin
      end
    endcase

    for (int index = 0; index < 25; index++) begin
      if (read_address == SPATIAL + 10'(index)) begin
        read_value = {24'd0, spatial[index * 8 +: 8]};
        read_mapped = 1'b1;
      end
    end

    for (int index = 0; index < 16; index++) begin
      if (read_address == RANGE + 10'(index)) begin
        read_value = {24'd0, range_weight[index * 8 +: 8]};
        read_mapped = 1'b1;
      end
    end
  end

endmodule
