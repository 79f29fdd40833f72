// Occlusion blender

// Take the lane count from a define when a build sets one, because a testbench may not override
// the parameter. Synthesis sets the parameter itself.
`ifndef OCCLUSION_BLENDER_LANES
`define OCCLUSION_BLENDER_LANES 2
`endif

module occlusion_blender #(
  parameter int LANES = `OCCLUSION_BLENDER_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_clk,
  input  logic        csr_rst_n,

  // Camera stream
  input  logic        cam_tvalid,
  input  logic        cam_tlast,
  input  logic        cam_tuser,
  output logic        cam_tready,
  input  logic [79:0] cam_tdata,

  // Rendered stream
  input  logic        rnd_tvalid,
  input  logic        rnd_tlast,
  input  logic        rnd_tuser,
  output logic        rnd_tready,
  input  logic [95:0] rnd_tdata,

  // Blended stream
  output logic        out_tvalid,
  output logic        out_tlast,
  output logic        out_tuser,
  input  logic        out_tready,
  output logic [47:0] out_tdata,

  // Register access
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic [2:0]  csr_awprot,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  input  logic [2:0]  csr_arprot,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int CORE_RESETS = 5 + LANES;

  // Distribute the resets
  logic [CORE_RESETS-1:0] core_reset;
  logic [0:0]             csr_reset;

  reset_sync #(
    .COPIES (CORE_RESETS)
  ) u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  // Register the core reset port once more for the stream handshakes, which must be low from the
  // first cycle of the internal reset and come straight from registers.
  logic core_reset_early;

  always_ff @(posedge clk) begin
    core_reset_early <= !rst_n;
  end

  reset_sync #(
    .COPIES (1)
  ) u_csr_reset (
    .clk     (csr_clk),
    .reset_n (csr_rst_n),
    .reset   (csr_reset)
  );

  // Hold the registers on csr_clk
  logic         csr_enable;
  logic [8:0]   csr_row_beats;
  logic [11:0]  csr_rows;
  logic [15:0]  csr_bias;
  logic [3:0]   csr_conf_shift;
  logic [2:0]   csr_range_shift;
  logic [3:0]   csr_fg_threshold;
  logic [3:0]   csr_bg_threshold;
  logic [199:0] csr_spatial;
  logic [127:0] csr_range_weight;
  logic [2:0]   clear_request;
  logic         busy;
  logic [2:0]   error_flags;

  csr_regfile u_csr_regfile (
    .csr_clk       (csr_clk),
    .csr_rst       (csr_reset[0]),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .busy          (busy),
    .error_flags   (error_flags),
    .clear_request (clear_request),
    .enable        (csr_enable),
    .row_beats     (csr_row_beats),
    .rows          (csr_rows),
    .bias          (csr_bias),
    .conf_shift    (csr_conf_shift),
    .range_shift   (csr_range_shift),
    .fg_threshold  (csr_fg_threshold),
    .bg_threshold  (csr_bg_threshold),
    .spatial       (csr_spatial),
    .range_weight  (csr_range_weight)
  );

  // Copy the settings between stripes
  logic               load_settings;
  logic               enable;
  logic [7:0]         last_beat;
  logic [7:0]         tlast_beat;
  logic [11:0]        last_row;
  logic [15:0]        bias;
  logic [3:0]         conf_shift;
  logic [LANES*3-1:0] range_shift;
  logic [LANES*4-1:0] fg_threshold;
  logic [LANES*4-1:0] bg_threshold;
  logic [199:0]       spatial;
  logic [127:0]       range_weight;

  settings_copy #(
    .LANES (LANES)
  ) u_settings_copy (
    .clk              (clk),
    .load             (load_settings),
    .csr_enable       (csr_enable),
    .csr_row_beats    (csr_row_beats),
    .csr_rows         (csr_rows),
    .csr_bias         (csr_bias),
    .csr_conf_shift   (csr_conf_shift),
    .csr_range_shift  (csr_range_shift),
    .csr_fg_threshold (csr_fg_threshold),
    .csr_bg_threshold (csr_bg_threshold),
    .csr_spatial      (csr_spatial),
    .csr_range_weight (csr_range_weight),
    .enable           (enable),
    .last_beat        (last_beat),
    .tlast_beat       (tlast_beat),
    .last_row         (last_row),
    .bias             (bias),
    .conf_shift       (conf_shift),
    .range_shift      (range_shift),
    .fg_threshold     (fg_threshold),
    .bg_threshold     (bg_threshold),
    .spatial          (spatial),
    .range_weight     (range_weight)
  );

  // Buffer each input stream
  logic        cam_head_valid;
  logic [81:0] cam_head;
  logic        cam_pop;
  logic        rnd_head_valid;
  logic [97:0] rnd_head;
  logic        rnd_pop;

  skid_buffer #(
    .WIDTH (82)
  ) u_cam_skid (
    .clk         (clk),
    .rst         (core_reset[0]),
    .reset_early (core_reset_early),
    .in_valid    (cam_tvalid),
    .in_ready    (cam_tready),
    .in_data     ({cam_tuser, cam_tlast, cam_tdata}),
    .head_valid  (cam_head_valid),
    .head_data   (cam_head),
    .pop         (cam_pop)
  );

  skid_buffer #(
    .WIDTH (98)
  ) u_rnd_skid (
    .clk         (clk),
    .rst         (core_reset[1]),
    .reset_early (core_reset_early),
    .in_valid    (rnd_tvalid),
    .in_ready    (rnd_tready),
    .in_data     ({rnd_tuser, rnd_tlast, rnd_tdata}),
    .head_valid  (rnd_head_valid),
    .head_data   (rnd_head),
    .pop         (rnd_pop)
  );

  // Join the streams and follow the stripe
  logic       credit_available;
  logic       output_empty;
  logic       pipeline_empty;
  logic       reserve;
  logic       valid1;
  logic [7:0] address1;
  logic [4:0] line_row1;
  logic [2:0] rendered_row1;
  logic       visible1;
  logic [1:0] tag1;

  stripe_control #(
    .LANES (LANES)
  ) u_stripe_control (
    .clk              (clk),
    .rst              (core_reset[2]),
    .cam_head_valid   (cam_head_valid),
    .cam_head_tuser   (cam_head[81]),
    .cam_head_tlast   (cam_head[80]),
    .rnd_head_valid   (rnd_head_valid),
    .rnd_head_tuser   (rnd_head[97]),
    .rnd_head_tlast   (rnd_head[96]),
    .cam_pop          (cam_pop),
    .rnd_pop          (rnd_pop),
    .enable           (enable),
    .last_beat        (last_beat),
    .tlast_beat       (tlast_beat),
    .last_row         (last_row),
    .load_settings    (load_settings),
    .credit_available (credit_available),
    .output_empty     (output_empty),
    .pipeline_empty   (pipeline_empty),
    .reserve          (reserve),
    .valid1           (valid1),
    .address1         (address1),
    .line_row1        (line_row1),
    .rendered_row1    (rendered_row1),
    .visible1         (visible1),
    .tag1             (tag1),
    .clear_request    (clear_request),
    .busy             (busy),
    .error_flags      (error_flags)
  );

  // Compare the depths
  logic        valid2;
  logic [87:0] pixel2;
  logic [63:0] rnd2;
  logic [7:0]  address2;
  logic [4:0]  line_row2;
  logic [2:0]  rendered_row2;
  logic        visible2;
  logic [1:0]  tag2;

  compare_stage u_compare_stage (
    .clk           (clk),
    .rst           (core_reset[3]),
    .scan_en       (scan_en),
    .cam_head_data (cam_head[79:0]),
    .rnd_head_data (rnd_head[95:0]),
    .bias          (bias),
    .conf_shift    (conf_shift),
    .valid1        (valid1),
    .address1      (address1),
    .line_row1     (line_row1),
    .rendered_row1 (rendered_row1),
    .visible1      (visible1),
    .tag1          (tag1),
    .valid2        (valid2),
    .pixel2        (pixel2),
    .rnd2          (rnd2),
    .address2      (address2),
    .line_row2     (line_row2),
    .rendered_row2 (rendered_row2),
    .visible2      (visible2),
    .tag2          (tag2)
  );

  // Buffer the camera and rendered rows
  logic [4*88-1:0]     rows3;
  logic                valid3;
  logic                valid4;
  logic [LANES*32-1:0] rnd_center;

  line_buffer u_linebuf (
    .clk       (clk),
    .rst       (core_reset[3]),
    .valid2    (valid2),
    .address2  (address2),
    .line_row2 (line_row2),
    .pixel2    (pixel2),
    .valid3    (valid3),
    .rows3     (rows3)
  );

  rendered_buffer #(
    .LANES (LANES)
  ) u_rndbuf (
    .clk           (clk),
    .rst           (core_reset[3]),
    .scan_en       (scan_en),
    .valid2        (valid2),
    .address2      (address2),
    .rendered_row2 (rendered_row2),
    .rnd2          (rnd2),
    .valid3        (valid3),
    .valid4        (valid4),
    .rnd_center    (rnd_center)
  );

  // Feed the window columns
  logic                  column_valid;
  logic                  center_visible;
  logic [1:0]            tag_in;
  logic [LANES*5*29-1:0] columns;

  column_feed #(
    .LANES (LANES)
  ) u_column_feed (
    .clk            (clk),
    .rst            (core_reset[3]),
    .scan_en        (scan_en),
    .valid2         (valid2),
    .pixel2         (pixel2),
    .visible2       (visible2),
    .tag2           (tag2),
    .rows3          (rows3),
    .valid3         (valid3),
    .valid4         (valid4),
    .column_valid   (column_valid),
    .center_visible (center_visible),
    .tag_in         (tag_in),
    .columns        (columns)
  );

  assign pipeline_empty = !valid1 && !valid2 && !valid3 && !valid4;

  // Filter and blend in each lane
  logic [LANES-1:0]    lane_valid;
  logic [1:0]          lane_tag [LANES];
  logic [LANES*24-1:0] lane_rgb;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pixel_lane #(
      .LANES      (LANES),
      .LANE_INDEX (lane)
    ) u_lane (
      .clk            (clk),
      .rst            (core_reset[5 + lane]),
      .scan_en        (scan_en),
      .column_valid   (column_valid),
      .center_visible (center_visible),
      .tag_in         (tag_in),
      .columns        (columns),
      .rnd_center     (rnd_center[lane * 32 +: 32]),
      .spatial        (spatial),
      .range_weight   (range_weight),
      .range_shift    (range_shift[lane * 3 +: 3]),
      .fg_threshold   (fg_threshold[lane * 4 +: 4]),
      .bg_threshold   (bg_threshold[lane * 4 +: 4]),
      .out_valid      (lane_valid[lane]),
      .tag_out        (lane_tag[lane]),
      .out_rgb        (lane_rgb[lane * 24 +: 24])
    );
  end

  // Check that the lanes finish together
  assert property (@(posedge clk) disable iff (core_reset[4] !== 1'b0) lane_valid == '0 || lane_valid == '1);

  // Queue the blended beats
  output_fifo #(
    .LANES (LANES)
  ) u_output_fifo (
    .clk              (clk),
    .rst              (core_reset[4]),
    .reset_early      (core_reset_early),
    .scan_en          (scan_en),
    .reserve          (reserve),
    .credit_available (credit_available),
    .empty            (output_empty),
    .lane_valid       (lane_valid[0]),
    .lane_tag         (lane_tag[0]),
    .lane_rgb         (lane_rgb),
    .out_tvalid       (out_tvalid),
    .out_tready       (out_tready),
    .out_tlast        (out_tlast),
    .out_tuser        (out_tuser),
    .out_tdata        (out_tdata)
  );

  // Tie off the scan outputs, since the chains are stitched in the layout
  assign scan_out = '0;

endmodule
