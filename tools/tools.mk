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

# Layout of release 1.2: placement and repairs price the power of the workload's port activity, hold
# repair pads only the ends that miss, and the clock tree's leaves aim at a slew of 0.9/0.6 times the
# libraries' pace
LP_PNR_ENV = LP_POWER_TEST=$(abspath $(LP_ACTIVITY)) LP_REPAIR_HOOK=tools/lp_repair.tcl \
	LP_CTS_OPTIONS='-load_ratio $(LP_CTS_LOAD_RATIO)'
LP_CTS_LOAD_RATIO ?= 0.9
LP_ECO_HOLD_ARGS = -hold_missed_only
