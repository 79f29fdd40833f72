# Tool names and options

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route, also as the flow's OpenROAD
PNR = laypnr -exit
export OPENROAD_EXE := $(shell command -v laypnr)
