# Occlusion blender release 1.3 sign-off configuration: the 1.6 GHz speed grade

include = "signoff/occlusion_blender_g1600.limits.toml"
design = "build/g1600/design.json"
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

[files]
synth = "build/g1600/synth/occlusion_blender.v"
def = "build/flow/results/asap7/occlusion_blender/g1600_eco/6_final.def"
gds = "build/flow/results/asap7/occlusion_blender/g1600_eco/6_final.gds"

# Release 1.3 is built again from synthesis, so only what the chip sees of 1.1 is kept: the pins, their
# order and the outline, and the power straps on M8 and M9
[frozen]
start = "build/flow/results/asap7/occlusion_blender/eco1/6_final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "M9"]

[[mode]]
name = "func"
sdc = ["constraints/g1600/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1600/shift.sdc"]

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

# The bench runs of the patched copy read its cases through +cases and run at 625 ps through
# +period_ns, which both name the run
[power]
mode = "func"
workload = "test=workload,cases=cases,period_ns=0.625"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Views that integration reads, committed by "make g1600-views" and built by "make g1600-handoff"
[[rebuilt]]
committed = "views/g1600/occlusion_blender.lef"
built = "build/g1600/handoff/occlusion_blender.lef"

[[rebuilt]]
committed = "views/g1600/occlusion_blender_*.lib"
built = "build/g1600/handoff/occlusion_blender_*.lib"

[[rebuilt]]
committed = "views/g1600/occlusion_blender_*.sdc"
built = "build/g1600/handoff/occlusion_blender_*.sdc"


# Planted faults in the drop-in check of the abstract and the port cell check of the layout
[[fault]]
name = "g1600_pin_moved"
build = "python3 tests/faults/lef_pin_moved.py views/g1600/occlusion_blender.lef"
command = "make g1600-dropin-check"
says = "check_dropin: FAIL: pin out_tvalid has other shapes or layers"

[[fault]]
name = "g1600_scan_out_driver_moved"
build = "python3 tests/faults/port_cell_moved.py"
command = "make g1600-port-check"
says = "FAIL check_port_cells: scan_out[2]: driver"
needs = ["build/flow/results/asap7/occlusion_blender/g1600_eco/6_final.def",
         "build/flow/results/asap7/occlusion_blender/g1600/scan_chains.txt"]
