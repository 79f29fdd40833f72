# Scan shift constraints of the 1.6 GHz speed grade
# Shift runs at 100 MHz in every speed grade, so these are the constraints of release 1.0.
# Units are ps and fF, as in the ASAP7 libraries.

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

# Clock uncertainty
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Crossings between clk and csr_clk carry 20 ps more, because the two clock pins may be up to
# 20 ps apart at integration.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks csr_clk] -setup 41
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks csr_clk] -hold 28
set_clock_uncertainty -from [get_clocks csr_clk] -to [get_clocks clk] -setup 41
set_clock_uncertainty -from [get_clocks csr_clk] -to [get_clocks clk] -hold 28

# Hold scan_en high while shifting, so that every clock gate is open and each flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set csr_outside [at_mean_arrival csr_clk]

# Ports of the core clock
set clk_inputs [get_ports {rst_n scan_en cam_* rnd_* out_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
    scan_in[13] scan_in[14]} -filter "direction == input"]
set clk_outputs [get_ports {cam_tready rnd_tready out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14]} -filter "direction == output"]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports of the register-file clock
# Chain 15 holds the csr_clk registers alone, so its ports are timed on csr_clk.
set csr_inputs [get_ports {csr_* scan_in[15]} -filter "direction == input"]
set csr_outputs [get_ports {csr_* scan_out[15]} -filter "direction == output"]
set_input_delay {*}$csr_outside -max 3000 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max 3000 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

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
