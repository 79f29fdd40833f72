# Occlusion blender sign-off limits of the release after 1.4.1: its repairs of the stripe framing after a
# core reset and of the settings copy at a stripe start, on the 1.41 GHz block. The specification's targets
# for the flat hard macro, the same as those of releases 1.2, 1.4 and 1.4.1. Times in ns.
kind = "block"
kit = "asap7"

# Ceiling for synthesis: twice the planned 80,000 instances, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM macro is assumed to draw 1.5 mW
[power.macro_mw]
fakeram_256x64 = 1.5
fakeram7_256x32 = 1.5

# Core clock, 1.41 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# AXI4-Lite clock, divided by two from the core clock
[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 1.418
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz on both clock inputs
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Camera stream, from the abutting reprojection unit
[[timing.port]]
name = "cam_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Rendered stream, from layer fetch across the die
[[timing.port]]
name = "rnd_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Blended output stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# AXI4-Lite, 780 ps of the 1,418 ps period outside the block
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.780]
output_ns = [0.0, 0.780]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Core reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Sustained throughput of one pixel per lane per cycle
[[goal]]
figure = "bench_pixels_per_lane_cycle"
min = 1.0

# Latency from a window's last pixel in to its centre pixel out
[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline fixed at RTL freeze: the frozen netlist's cells and macros at 63% starting utilization give a
# 1.5:1 core of 217.5 x 145.0 um, 218.70 x 145.80 um on the row and pin grid, in a die of 225.18 x 150.12 um
[[goal]]
figure = "die_area_um2"
min = 33800
max = 33808

# Standard-cell power at the sustained workload, that of release 1.2: at least 10% below the 55.10 mW
# of release 1.1 (125.95 mW in all, of which 70.85 mW in the SRAM macros), on the same bench run
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 49.5
