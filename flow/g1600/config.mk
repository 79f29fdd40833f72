# Occlusion blender layout settings of release 1.3, the 1.6 GHz speed grade

# Start from the settings of release 1.2, with its pins, outline, tree and hold repair
include flow/lp/config.mk

# The patched RTL of 1.1, synthesized with the settings of 1.2 against the 625 ps clock
export SYNTH_NETLIST_FILES = build/g1600/synth/occlusion_blender.v

# Core clock 625 ps and csr_clk 1,250 ps, with the port budgets of 1.2 in picoseconds
export SDC_FILE = constraints/g1600/func.sdc
export TIMING_SDC = constraints/g1600/func.sdc

# Stitch each chain after global placement, in an upright strip that starts and ends at the south edge
# near its scan pins, in place of the stitch before placement of 1.0 and 1.2
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = flow/g1600/global_place.tcl

# Move the ports' own cells to their pins before legalizing, and fix them there after it
export PRE_DETAIL_PLACE_TCL = flow/g1600/port_cells.tcl
export POST_DETAIL_PLACE_TCL = flow/g1600/detail_place.tcl
