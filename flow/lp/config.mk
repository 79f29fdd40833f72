# Occlusion blender layout settings for low power

# Start from the settings of the 1.0 flow, which does not read this file
include flow/config.mk

# The low-power synthesis of the patched RTL
export SYNTH_NETLIST_FILES = build/lp/synth/occlusion_blender.v

# Bar the SLVT flops too. Clocked in every cycle, an SLVT scan flop drew 1.99 uW at the workload against
# 1.36 uW for its LVT twin, and repair had swapped some 2,200 of them to SLVT (run P4).
override export DONT_USE_CELLS += SDFH*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_SL

# Swap the scan flops as 1.0 does, and give the clock gates that synthesis adds the scan enable
export POST_FLOORPLAN_TCL = flow/lp/scan_swap.tcl

# Place every signal pin where release 1.1 has it, in place of the pin placer of 1.0
export FOOTPRINT_TCL = flow/lp/pins.tcl

# Hold margin of the flow's repair. Sign-off read the flow's hold within about 2 ps at both corners on
# the 1.0 and 1.1 layouts, so 4 ps holds sign-off's hold, which carries the 8 ps uncertainty, above zero
# without the 6 ps more that 1.0 paid in hold buffers (runs/lp.rst).
export HOLD_SLACK_MARGIN = 4

# Price the workload's power at placement, the tree and global routing, and repair only the hold ends
# that miss (flow/lp/tool_hook.tcl, in the tool's own terms where it has them)
export PRE_GLOBAL_PLACE_TCL = flow/lp/tool_hook.tcl
export PRE_CTS_TCL = flow/lp/cts_prepare.tcl
export POST_CTS_TCL = flow/lp/cts_finish.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/lp/global_route.tcl

# Balance csr_clk against the settings copy, the registers that every table value crosses into. Behind
# its own clock gates the copy is clocked some 20 ps after the core's mean, and balanced against that
# mean csr_clk came out 23.6 ps early after routing, which cost 898 hold buffers on the crossings.
export CTS_CSR_REFERENCE = u_settings_copy.*

# Clock tree cells without BUFx12, whose internal power the leaves do not need at the looser slew aim
# below: the tree drew 8.79 mW against 9.14 mW with it (runs P6 and P6b)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L

# Clock tree: the leaves' slew aim, which LOWPOWER_TREE_OPTIONS sets in the tool's own terms. A looser aim
# gives fewer and smaller leaf buffers (runs/lp.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(LOWPOWER_TREE_OPTIONS)

# Global routing: more rounds for the few gcell edges that the power-priced placement crowds, which the
# stock 30 rounds left at 5 to 10 (runs P1 to P11)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
