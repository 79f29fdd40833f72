# Occlusion blender ECO 1 sign-off configuration

include = "signoff/occlusion_blender_eco1.limits.toml"
design = "build/eco1/design.json"
patience = 3
related_clocks = [["clk", "csr_clk"]]

# Outline of the 1.0 block, which ECO 1 keeps
[[goal]]
figure = "core_width_um"
min = 218.7
max = 218.7

[[goal]]
figure = "core_height_um"
min = 145.8
max = 145.8

# Bounds of the change, from what flow/eco1.tcl adds (run record ECO 1). For each of the two pixels it
# adds five AND4x1 that detect 65,535, one INVx2 and an AND2x2 in front of each of the 16 registers.
# It has no repair step: where an endpoint falls under the margins it stops, and adds nothing.

# The 22 cells of each pixel
[[goal]]
figure = "cells_added"
max = 44

# The new next state is the old data ANDed with a term of the old data nets, so no 1.0 cell has to go
[[goal]]
figure = "cells_removed"
max = 0

# Every 1.0 cell keeps its place
[[goal]]
figure = "cells_moved"
min = 0
max = 0

# The 44 new nets, one for each added cell, and the 32 data nets whose loads change
[[goal]]
figure = "nets_rerouted"
max = 76

[files]
synth = "build/eco1/synth/occlusion_blender.v"
def = "build/flow/results/asap7/occlusion_blender/eco1/6_final.def"
gds = "build/flow/results/asap7/occlusion_blender/eco1/6_final.gds"

# The routed 1.0 block is the start. ECO 1 adds cells and wires, so the netlist and logic change.
[frozen]
start = "build/flow/results/asap7/occlusion_blender/eco/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]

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
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# The bench runs of the patched copy read its cases through +cases, which names the run
[power]
mode = "func"
workload = "test=workload,cases=cases"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Views that integration reads, committed by "make eco1-views" and built by "make eco1-handoff"
[[rebuilt]]
committed = "views/eco1/occlusion_blender.lef"
built = "build/eco1/handoff/occlusion_blender.lef"

[[rebuilt]]
committed = "views/eco1/occlusion_blender_*.lib"
built = "build/eco1/handoff/occlusion_blender_*.lib"

[[rebuilt]]
committed = "views/eco1/occlusion_blender_*.sdc"
built = "build/eco1/handoff/occlusion_blender_*.sdc"

# Planted faults in the ECO's own checks
[[fault]]
name = "eco1_router_violations"
build = "python3 tests/faults/eco1_router_violations.py"
command = "make eco1-flow-check"
says = "check_flow: FAIL 12 router violations after the ECO"

[[fault]]
patch = "tests/faults/eco1_stale_cases.patch"
command = "make eco1-cases-check"
says = "far_depth/out.hex"

[[fault]]
name = "eco1_buffers_swapped_to_slvt"
build = "python3 tests/faults/slvt_swap.py build/flow/results/asap7/occlusion_blender/eco1/6_final.def"
command = "make eco1-check-static"
says = "check_vt_share: FAIL SLVT share"
needs = ["build/flow/results/asap7/occlusion_blender/base/3_place.def",
         "build/flow/results/asap7/occlusion_blender/eco1/6_final.def",
         "build/flow/results/asap7/occlusion_blender/eco1/6_final.v",
         "build/flow/results/asap7/occlusion_blender/eco1/6_final.spef"]
