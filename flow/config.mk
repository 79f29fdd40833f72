# Occlusion blender layout settings

# Design
export DESIGN_NAME = occlusion_blender
export DESIGN_NICKNAME = occlusion_blender
export PLATFORM = asap7
export NUM_CORES = 6

# Synthesis, done before the flow
export SYNTH_NETLIST_FILES = build/synth/occlusion_blender.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = constraints/func.sdc

# Libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform's list is replaced whole, because it sets the variable after this file. DFFHQx4 has no
# scan twin, and the scan flops may be sized. The weak cells stay barred, as the platform has them, but
# for the HB delay cells, which give hold repair the delay of two or three BUFx2 in less area.
WEAK_CELLS = *x1p*_ASAP7* HAxp5_ASAP7* $(foreach letter,A B C D E F G I J K L M N O P Q R S T U V W X Y Z,$(letter)*xp*_ASAP7*)
override export DONT_USE_CELLS = $(WEAK_CELLS) ICG* DFFHQx4_ASAP7_75t_*

# Floorplan
include $(dir $(DESIGN_CONFIG))outline.mk
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export PDN_TCL = flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/port_buffers.tcl
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Aim the placement's routing demand at 85% of capacity, to leave room for the cells that the tree, hold
# buffers and timing repair add later. Global routing then filled its tightest gcells to 90% of what
# detailed routing can take, against 97% without it.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export POST_DETAIL_PLACE_TCL = flow/summary.tcl

# Clock tree
export TIMING_SDC = constraints/func.sdc
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/cts_prepare.tcl
export POST_CTS_TCL = flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Final report
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
