# Occlusion blender release 1.4.1 sign-off configuration: ECO 2, the stripe-done flag, made in the metal layers
# of release 1.4

include = "signoff/occlusion_blender_eco2.limits.toml"
design = "build/eco2/design.json"
patience = 3
related_clocks = [["clk", "csr_clk"]]

# Outline of the 1.0 block, which the drop-in keeps
[[goal]]
figure = "core_width_um"
min = 218.7
max = 218.7

[[goal]]
figure = "core_height_um"
min = 145.8
max = 145.8

# A metal-only change: every cell of 1.4 stays, unsized and in its place
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[files]
synth = "build/eco2/synth/occlusion_blender.v"
def = "build/flow/results/asap7/occlusion_blender/eco2/6_final.def"
gds = "build/flow/results/asap7/occlusion_blender/eco2/6_final.gds"

# The routed 1.4 block is the start. Its cells, fill included, stay where they are, and the supply layers
# and the vias that carry only the grid stay as they were.
[frozen]
start = "build/flow/results/asap7/occlusion_blender/spare_eco/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs with a write that replaces the word
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Inputs that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]", "csr_awprot", "csr_arprot"]
reason = "registers are word-addressed, so address bits 1 and 0 are ignored, and the block has no protection levels, so prot is ignored, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "no register has a field above bit 27 (GEOMETRY rows ends there), so those write data bits are never stored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# The bench runs of the patched copy read its cases through +cases, which names the run
[power]
mode = "func"
workload = "test=workload,cases=cases"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Planted faults in the own checks of 1.4.1, which judge a spare by its connections: the floorplan check on a
# used spare flop whose scan pins stay on the tie net, the spare check on a spare used off the ECO's list, and
# the clock report on a used spare flop whose clock stays on the tie net
[[fault]]
name = "eco2_spare_scan_tied"
build = "python3 tests/faults/spare_scan_tied.py"
command = "make eco2-check-floorplan"
says = "FAIL scan coverage:"
needs = ["build/flow/results/asap7/occlusion_blender/spare/2_floorplan.def",
         "build/flow/results/asap7/occlusion_blender/eco2/6_final.def"]

[[fault]]
name = "eco2_spare_off_list"
build = "python3 tests/faults/spare_off_list.py"
command = "make eco2-spare-check"
says = "used but not listed in eco2_spares.csv"
needs = ["build/flow/results/asap7/occlusion_blender/eco2/6_final.def",
         "build/flow/results/asap7/occlusion_blender/eco2/eco2_spares.csv"]

[[fault]]
name = "eco2_spare_clock_left_tied"
build = "python3 tests/faults/spare_clock_left_tied.py"
command = "make eco2-check-static"
says = "clock pins without a propagated rising clock"
needs = ["build/flow/results/asap7/occlusion_blender/spare/3_place.def",
         "build/flow/results/asap7/occlusion_blender/eco2/6_final.def",
         "build/flow/results/asap7/occlusion_blender/eco2/6_final.v",
         "build/flow/results/asap7/occlusion_blender/eco2/6_final.spef"]

# Views that integration reads, committed by "make eco2-views" and built by "make eco2-handoff"
[[rebuilt]]
committed = "views/eco2/occlusion_blender.lef"
built = "build/eco2/handoff/occlusion_blender.lef"

[[rebuilt]]
committed = "views/eco2/occlusion_blender_*.lib"
built = "build/eco2/handoff/occlusion_blender_*.lib"

[[rebuilt]]
committed = "views/eco2/occlusion_blender_*.sdc"
built = "build/eco2/handoff/occlusion_blender_*.sdc"
