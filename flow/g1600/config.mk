# Occlusion blender layout settings of the 1.6 GHz speed-grade study

# Start from the settings of release 1.2, with its pins, outline and power pricing
include flow/lp/config.mk

# The patched RTL of 1.1, synthesized with the settings of 1.2 against the 625 ps clock
export SYNTH_NETLIST_FILES = build/g1600/synth/occlusion_blender.v

# Core clock 625 ps and csr_clk 1,250 ps, with the port budgets of 1.2 in picoseconds
export SDC_FILE = constraints/g1600/func.sdc
export TIMING_SDC = constraints/g1600/func.sdc
