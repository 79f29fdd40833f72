# Tool names and options

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route, also as the flow's OpenROAD
PNR = laypnr -exit
export OPENROAD_EXE := $(shell command -v laypnr)

# Netlist simulation, a command with {files}, {top} and {build}
NETSIM = poppy sim -f {files} --top {top} --threads 1 --build-threads 2 --cache {build}/cache

# Synthesis of release 1.2, the low-power implementation
LP_SYNTH_SCRIPT = tools/synth_lp.tcl

# Layout of release 1.2: placement and repairs price the power of the workload's port activity, at 30%
# of area for 1% of power since the outline is fixed, and give spare setup slack to it; hold repair pads
# only the ends that miss; the clock tree's leaves aim at a slew of 0.9/0.6 times the libraries' pace;
# no net fans out to over 100 loads, which the scan enable tree's check asks; every port keeps its own
# buffer or tie at its pin, as 1.0 builds them
LP_PNR_ENV = LOWPOWER_POWER_TEST=$(abspath $(LP_ACTIVITY)) LOWPOWER_TOOL_HOOK=tools/lp_repair.tcl \
	LOWPOWER_TREE_OPTIONS='-load_ratio $(LP_CTS_LOAD_RATIO)' LOWPOWER_PRICES='$(LP_PRICES)'
LP_CTS_LOAD_RATIO ?= 0.9
LP_PRICES ?= -spend_slack 1 -area_per_power 30 -default_max_fanout 100 -keep_port_buffers 1
LP_ECO_HOLD_ARGS = -hold_missed_only

# Layout of release 1.3, the 1.6 GHz speed grade: the prices of 1.2 without the power price, which cost
# 26.7 ps of setup after the tree at 625 ps (run A2)
G1600_PRICES ?= -spend_slack 1 -default_max_fanout 100 -keep_port_buffers 1
G1600_PNR_ENV = LOWPOWER_POWER_TEST=$(abspath $(LP_ACTIVITY)) LOWPOWER_TOOL_HOOK=tools/lp_repair.tcl \
	LOWPOWER_TREE_OPTIONS='-load_ratio $(LP_CTS_LOAD_RATIO)' LOWPOWER_PRICES='$(G1600_PRICES)'

# Layout prices of the timing trial of the 625 ps study: spare setup slack is not spent on power,
# which the tool's own help says can leave a clock near its reach missed, power is not priced against
# area, late registers with slack ahead may be copied to share out their loads, and repairs run at
# high effort
G1600_TRIAL_PRICES = -spend_slack 0 -default_max_fanout 100 -keep_port_buffers 1 -copy_registers any -effort high

# The trial's prices with one of its four changes back at the value of 1.2 each: spare slack spent on
# power, power priced at 30% of area for 1%, no register copies, normal effort
G1600_APART_PRICES_spend = -spend_slack 1 -default_max_fanout 100 -keep_port_buffers 1 -copy_registers any -effort high
G1600_APART_PRICES_power = -spend_slack 0 -area_per_power 30 -default_max_fanout 100 -keep_port_buffers 1 -copy_registers any -effort high
G1600_APART_PRICES_copies = -spend_slack 0 -default_max_fanout 100 -keep_port_buffers 1 -effort high
G1600_APART_PRICES_effort = -spend_slack 0 -default_max_fanout 100 -keep_port_buffers 1 -copy_registers any
