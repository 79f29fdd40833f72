tb/models/fakeram_256x64.v
tb/models/fakeram7_256x32.v
tb/models/ICGx2_ASAP7_75t_L.v
rtl/clock_gate.sv
rtl/column_feed.sv
rtl/compare_stage.sv
rtl/csr_regfile.sv
rtl/lane_blend.sv
rtl/lane_class_mean.sv
rtl/lane_class_sum.sv
rtl/lane_delay.sv
rtl/lane_divider.sv
rtl/lane_divider_digit.sv
rtl/lane_tap.sv
rtl/lane_weight_sum.sv
rtl/lane_window.sv
rtl/line_buffer.sv
rtl/occlusion_blender.sv
rtl/output_fifo.sv
rtl/pixel_lane.sv
rtl/rendered_buffer.sv
rtl/reset_sync.sv
rtl/settings_copy.sv
rtl/skid_buffer.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/stripe_control.sv
tb/occlusion_blender_tb.sv
