# Occlusion blender layout settings of release 1.4, the 1.41 GHz block with spare cells

# Start from the settings of release 1.2, with its synthesis, pins, outline, tree and hold repair
include flow/lp/config.mk

# Place the spare islands after global placement, then stitch each chain in an upright strip as
# release 1.3 does, and move the port buffers to their pins
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL = flow/spare/global_place.tcl

# Move the ports' own cells to their pins before legalizing, and fix them there after it, as in 1.3
export PRE_DETAIL_PLACE_TCL = flow/g1600/port_cells.tcl
export POST_DETAIL_PLACE_TCL = flow/g1600/detail_place.tcl

# Complete the clock tree as 1.2 does, and split scan enable nets that its repair took past 100 loads
export POST_CTS_TCL = flow/spare/cts_finish.tcl

# The chains keep the order of 1.3 within their strips. An order of the leaf groups by place and clock
# arrival (SCAN_LEAF_ORDER = arrival) took 211 hold cells on scan paths against 277, but left 8 gcell
# edges over the global-route reserve (runs/spare.rst).

# End each chain on a flop near its last one that is clocked near the mean, since the last flop counts as
# a port register (33.8 ps of port-register skew at sign-off on the first layout of 1.4)
export SCAN_CHAIN_END ?= balanced
