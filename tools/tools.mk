# Tool names and options

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route, also as the flow's OpenROAD
PNR = laypnr -exit
export OPENROAD_EXE := $(shell command -v laypnr)

# Netlist simulation, a command with {files}, {top} and {build}
NETSIM = poppy sim -f {files} --top {top} --threads 1 --build-threads 2 --cache {build}/cache
