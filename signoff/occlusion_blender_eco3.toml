# Occlusion blender release 1.5 sign-off configuration: the function of 1.4.1 with the repairs of the stripe
# start, laid out again from synthesis with the settings of 1.4

include = "signoff/occlusion_blender_eco3.limits.toml"
design = "build/eco3/design.json"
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
synth = "build/eco3/synth/occlusion_blender.v"
def = "build/flow/results/asap7/occlusion_blender/eco3_eco/6_final.def"
gds = "build/flow/results/asap7/occlusion_blender/eco3_eco/6_final.gds"

# Release 1.5 is built again from synthesis, so only what the chip sees of 1.4 is kept: the pins, their
# order and the outline, and the power straps on M8 and M9
[frozen]
start = "build/flow/results/asap7/occlusion_blender/spare_eco/6_final.def"
keep = ["pins", "pin_order", "outline"]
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
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

# The bench runs of the patched copy read its cases through +cases, which names the run
[power]
mode = "func"
workload = "test=workload,cases=cases"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Views that integration reads, committed by "make eco3-views" and built by "make eco3-handoff"
[[rebuilt]]
committed = "views/eco3/occlusion_blender.lef"
built = "build/eco3/handoff/occlusion_blender.lef"

[[rebuilt]]
committed = "views/eco3/occlusion_blender_*.lib"
built = "build/eco3/handoff/occlusion_blender_*.lib"

[[rebuilt]]
committed = "views/eco3/occlusion_blender_*.sdc"
built = "build/eco3/handoff/occlusion_blender_*.sdc"


# Planted faults in the own checks of 1.5: the drop-in check of the abstract, the spare check, and the
# floorplan check and clock report, which leave out the spare flops but not a functional flop whose
# clock is tied low
[[fault]]
name = "eco3_pin_moved"
build = "python3 tests/faults/lef_pin_moved.py views/eco3/occlusion_blender.lef"
command = "make eco3-dropin-check"
says = "check_dropin: FAIL: pin out_tvalid has other shapes or layers"

[[fault]]
name = "eco3_spare_input_moved"
build = "python3 tests/faults/spare_input_moved.py build/flow/results/asap7/occlusion_blender/eco3/3_place.def"
command = "make eco3-spare-check"
says = "FAIL spare inputs: spare_0_nand2_0 A on"
needs = ["build/flow/results/asap7/occlusion_blender/eco3/3_place.def",
         "build/flow/results/asap7/occlusion_blender/eco3_eco/6_final.def"]

[[fault]]
name = "eco3_spare_island_removed"
build = "python3 tests/faults/spare_island_removed.py build/flow/results/asap7/occlusion_blender/eco3/3_place.def"
command = "make eco3-spare-check"
says = "FAIL spare distance:"
needs = ["build/flow/results/asap7/occlusion_blender/eco3/3_place.def",
         "build/flow/results/asap7/occlusion_blender/eco3_eco/6_final.def"]

[[fault]]
name = "eco3_flop_clock_tied"
build = "python3 tests/faults/flop_clock_tied.py build/flow/results/asap7/occlusion_blender/eco3_eco/6_final.def"
command = "make eco3-check-floorplan"
says = "FAIL flop clocks: sources None"
needs = ["build/flow/results/asap7/occlusion_blender/eco3/2_floorplan.def",
         "build/flow/results/asap7/occlusion_blender/eco3/3_place.def",
         "build/flow/results/asap7/occlusion_blender/eco3_eco/6_final.def"]

[[fault]]
name = "eco3_netlist_clock_tied"
build = "python3 tests/faults/netlist_clock_tied.py build/flow/results/asap7/occlusion_blender/eco3_eco/6_final.v"
command = "make eco3-check-static"
says = "clock_report: slow: 1 clock pins without a propagated rising clock, first register"
needs = ["build/flow/results/asap7/occlusion_blender/eco3/3_place.def",
         "build/flow/results/asap7/occlusion_blender/eco3_eco/6_final.def",
         "build/flow/results/asap7/occlusion_blender/eco3_eco/6_final.v",
         "build/flow/results/asap7/occlusion_blender/eco3_eco/6_final.spef"]

# The bench's tests of the two repairs, run on the patched copy with the repairs taken back out of its RTL
[[fault]]
name = "eco3_join_unrepaired"
build = "python3 tests/faults/rtl_unrepaired.py eco/eco3_rtl.patch build/eco3/src"
command = "make eco3-bench-run ECO3_BENCH_TEST=core_reset"
says = "FAIL: camera first by 60 cycles, block idle, reset after 30"

[[fault]]
name = "eco3_settings_unrepaired"
build = "python3 tests/faults/rtl_unrepaired.py eco/eco3_rtl.patch build/eco3/src"
command = "make eco3-bench-run ECO3_BENCH_TEST=csr_reset"
says = "FAIL: two stripes back to back, stripe 0 ends at K + 5"
