# Occlusion blender sign-off configuration

include = "signoff/occlusion_blender.limits.toml"
design = "design.json"
patience = 3
related_clocks = [["clk", "csr_clk"]]

# Outline fixed at RTL freeze from the frozen netlist's area at 63% and 1.5:1
[[goal]]
figure = "core_width_um"
min = 218.7
max = 218.7

[[goal]]
figure = "core_height_um"
min = 145.8
max = 145.8

[files]
synth = "build/synth/occlusion_blender.v"
def = "build/flow/results/asap7/occlusion_blender/eco/6_final.def"
gds = "build/flow/results/asap7/occlusion_blender/eco/6_final.gds"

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

[power]
mode = "func"
workload = "test=workload"
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Views that integration reads, committed by "make views" and built by "make handoff"
[[rebuilt]]
committed = "views/occlusion_blender.lef"
built = "build/handoff/occlusion_blender.lef"

[[rebuilt]]
committed = "views/occlusion_blender_*.lib"
built = "build/handoff/occlusion_blender_*.lib"

[[rebuilt]]
committed = "views/occlusion_blender_*.sdc"
built = "build/handoff/occlusion_blender_*.sdc"

# Faults of the view checks, each run on the part of the check that it breaks. The needs are the final
# database and DEF, which the checks read, and the SPEF and models, which are over 1 MB.
[[fault]]
patch = "tests/faults/views_pin_side.patch"
build = "make build/handoff/occlusion_blender.lef"
command = "make views-check VIEWS_CHECK_PARTS=lef"
says = "out_tvalid on the west of the die, not the east edge"
needs = ["build/flow/results/asap7/occlusion_blender/eco/6_final.odb",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.def"]

[[fault]]
patch = "tests/faults/views_arc_shift.patch"
build = "make build/handoff/occlusion_blender_ss.lib build/handoff/occlusion_blender_tt.lib build/handoff/occlusion_blender_ff.lib"
command = "make views-check VIEWS_CHECK_PARTS=models"
says = "MISS model ss: hold, 0 ps ramp"
needs = ["build/flow/results/asap7/occlusion_blender/eco/6_final.odb",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.def",
         "build/handoff/occlusion_blender_ss.spef", "build/handoff/occlusion_blender_tt.spef",
         "build/handoff/occlusion_blender_ff.spef"]

[[fault]]
patch = "tests/faults/views_hold_from_slow.patch"
build = "make build/handoff/occlusion_blender_func.sdc build/handoff/occlusion_blender_shift.sdc"
command = "make views-check VIEWS_CHECK_PARTS=sdc"
says = "MISS sdc func: delays and budgets"
needs = ["build/flow/results/asap7/occlusion_blender/eco/6_final.odb",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.def",
         "build/handoff/occlusion_blender_ss.spef", "build/handoff/occlusion_blender_tt.spef",
         "build/handoff/occlusion_blender_ff.spef",
         "build/handoff/occlusion_blender_ss.lib", "build/handoff/occlusion_blender_tt.lib",
         "build/handoff/occlusion_blender_ff.lib"]

# Planted faults in the own checks
[[fault]]
name = "macro_turned_r180"
build = "python3 tests/faults/flip_macro.py"
command = "make check-floorplan"
says = "FAIL macro linebuf row 1 fakeram7_256x32: orientation S is neither R0 nor MY"
needs = ["build/flow/results/asap7/occlusion_blender/base/2_floorplan.def",
         "build/flow/results/asap7/occlusion_blender/base/3_place.def"]

[[fault]]
name = "output_pin_on_west_edge"
build = "python3 tests/faults/pin_side.py"
command = "make check-floorplan"
says = "FAIL pin sides: out_tdata[0] on the west edge"
needs = ["build/flow/results/asap7/occlusion_blender/base/2_floorplan.def",
         "build/flow/results/asap7/occlusion_blender/base/3_place.def"]

[[fault]]
name = "router_violations"
build = "python3 tests/faults/router_violations.py"
command = "make flow-check"
says = "check_flow: FAIL 100 router violations"

[[fault]]
name = "buffers_swapped_to_slvt"
build = "python3 tests/faults/slvt_swap.py"
command = "make check-static"
says = "check_vt_share: FAIL SLVT share"
needs = ["build/flow/results/asap7/occlusion_blender/base/3_place.def",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.def",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.v",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.spef"]

[[fault]]
name = "sram_macro_lost"
build = "python3 tests/faults/drop_macro.py"
command = "make check-static"
says = "check_instances: FAIL SRAM macros 8 fakeram_256x64 (expected 8), 4 fakeram7_256x32 (expected 5)"
needs = ["build/flow/results/asap7/occlusion_blender/base/3_place.def",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.def",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.v",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.spef"]

[[fault]]
name = "hold_buffer_on_clock_pin"
build = "python3 tests/faults/late_clock_pin.py"
command = "make check-static"
says = "ps from the clk mean (limit 30)"
needs = ["build/flow/results/asap7/occlusion_blender/base/3_place.def",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.def",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.v",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.spef"]

[[fault]]
name = "flop_missing_from_chain_list"
build = "python3 tests/faults/break_chain.py"
command = "make scan-check"
says = "FAIL: chain 7: netlist order leaves the recorded order"
needs = ["build/flow/results/asap7/occlusion_blender/eco/6_final.v",
         "build/flow/results/asap7/occlusion_blender/base/scan_chains.txt"]

# Release only, because the power check takes about 4 minutes
[[fault]]
name = "lane_clock_gates_open"
build = "python3 tests/faults/open_lane_gates.py"
command = "make power-check"
says = "FAIL: idle standard-cell power is"
needs = ["build/flow/results/asap7/occlusion_blender/eco/6_final.v",
         "build/flow/results/asap7/occlusion_blender/eco/6_final.spef"]
release = true

[[fault]]
patch = "tests/faults/bresp_reset.patch"
command = "make xcheck"
says = "unknown output samples"

[[fault]]
patch = "tests/faults/mean_reciprocal.patch"
command = "make arith-check"
says = "class means: FAIL"

[[fault]]
patch = "tests/faults/weight_rounding.patch"
command = "make model-check"
says = "FAIL weight rounds to 1: got 0, expected 1"

[[fault]]
patch = "tests/faults/stale_cases.patch"
command = "make cases-check"
says = "tests/cases/workload/cam.hex |"

# Planted faults in the bench: an output cycle one deeper than the RTL's, and an extra case folder with
# one output byte changed
[[fault]]
patch = "tests/faults/bench_output_cycle.patch"
fails = "bench:run/test=backpressure,seed=3"

[[fault]]
patch = "tests/faults/bench_extra_case.patch"
build = "python3 tests/faults/case_byte.py tests/cases/random_c tests/cases/random_c_byte --beat 3 --byte 2"
fails = "bench"
