# Functional mode constraints of the 1.6 GHz speed grade
# Units are ps and fF, as in the ASAP7 libraries.

# Core clock
create_clock -name clk -period 625 [get_ports clk]

# Register-file clock
create_clock -name csr_clk -period 1250 [get_ports csr_clk]

# Clock uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Crossings between clk and csr_clk carry 20 ps more, because the two clock pins may be up to
# 20 ps apart at integration.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks csr_clk] -setup 41
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks csr_clk] -hold 28
set_clock_uncertainty -from [get_clocks csr_clk] -to [get_clocks clk] -setup 41
set_clock_uncertainty -from [get_clocks csr_clk] -to [get_clocks clk] -hold 28

# Hold scan_en low in functional mode, so that each clock gate follows its enable and each flop its data.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set csr_outside [at_mean_arrival csr_clk]

# Camera stream
set camera_inputs [get_ports {cam_tvalid cam_tlast cam_tuser cam_tdata[*]}]
set_input_delay {*}$clk_outside -max 285 $camera_inputs
set_input_delay {*}$clk_outside -min 0 $camera_inputs
set_output_delay {*}$clk_outside -max 285 [get_ports cam_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports cam_tready]

# Rendered stream
set rendered_inputs [get_ports {rnd_tvalid rnd_tlast rnd_tuser rnd_tdata[*]}]
set_input_delay {*}$clk_outside -max 355 $rendered_inputs
set_input_delay {*}$clk_outside -min 0 $rendered_inputs
set_output_delay {*}$clk_outside -max 355 [get_ports rnd_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports rnd_tready]

# Output stream
set output_stream [get_ports {out_tvalid out_tlast out_tuser out_tdata[*]}]
set_input_delay {*}$clk_outside -max 320 [get_ports out_tready]
set_input_delay {*}$clk_outside -min 0 [get_ports out_tready]
set_output_delay {*}$clk_outside -max 320 $output_stream
set_output_delay {*}$clk_outside -min 0 $output_stream

# AXI4-Lite and its reset
set csr_inputs [get_ports {csr_rst_n csr_awvalid csr_awaddr[*] csr_awprot[*] csr_wvalid csr_wdata[*] csr_wstrb[*]
    csr_bready csr_arvalid csr_araddr[*] csr_arprot[*] csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready csr_rvalid csr_rdata[*]
    csr_rresp[*]}]
set_input_delay {*}$csr_outside -max 780 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max 780 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# Core reset and scan ports
# Chain 15 holds the csr_clk registers alone, so its ports are timed on csr_clk.
set core_test_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
    scan_out[14]}]
set_input_delay {*}$clk_outside -max 355 $core_test_inputs
set_input_delay {*}$clk_outside -min 0 $core_test_inputs
set_output_delay {*}$clk_outside -max 320 $core_test_outputs
set_output_delay {*}$clk_outside -min 0 $core_test_outputs
set_input_delay {*}$csr_outside -max 355 [get_ports {scan_in[15]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$csr_outside -max 320 [get_ports {scan_out[15]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[15]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take 10% each way and their setup and hold
# checks grow by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells
