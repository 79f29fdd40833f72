# Equivalence of the flow's netlists with the RTL

EQUIV = eqcheck
EQUIV_DIR = build/equiv
EQUIV_THREADS = 4
EQUIV_WALL = 600

# Netlists, newest first unless NETLIST is given
EQUIV_SYNTH_NETLIST = $(SYNTH_DIR)/occlusion_blender.v
EQUIV_PLACED = $(FLOW_RESULTS)/3_place.odb
EQUIV_ROUTED = $(FINAL_RESULTS)/6_final.odb
EQUIV_FOUND = $(wildcard $(EQUIV_SYNTH_NETLIST) $(EQUIV_PLACED) $(EQUIV_ROUTED))
NETLIST ?= $(if $(EQUIV_FOUND),$(firstword $(shell ls -t $(EQUIV_FOUND))))

# Stages of a second synthesis run, which guide the search. It gives the same netlist as make synth.
EQUIV_STAGES = $(EQUIV_DIR)/synthesis/stages
EQUIV_DESIGN ?= design.json
# Words that the synthesis script takes between the lane count and the sources (release 1.2: its activity)
EQUIV_SYNTH_ARGS ?=
EQUIV_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(EQUIV_DESIGN)"))["files"]))')

$(EQUIV_STAGES)/hints.lec: $(EQUIV_RTL) $(EQUIV_SYNTH_ARGS) constraints/func.sdc $(SYNTH_SCRIPT) tools/equiv/stages.tcl
	rm -rf $(EQUIV_DIR)/synthesis
	mkdir -p $(EQUIV_DIR)/synthesis
	@echo "equiv: synthesizing again to keep the stages"
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_SYNTH_SCRIPT=$(SYNTH_SCRIPT) $(SYNTH) tools/equiv/stages.tcl $(EQUIV_DIR)/synthesis \
		$(LANES) $(EQUIV_SYNTH_ARGS) $(EQUIV_RTL) \
		> $(EQUIV_DIR)/synthesis/synth.log 2>&1 || (tail -20 $(EQUIV_DIR)/synthesis/synth.log; exit 1)

.PHONY: equiv

equiv: $(EQUIV_STAGES)/hints.lec
	@test -n "$(NETLIST)" || (echo "equiv: FAIL: no netlist, run make synth or the flow first"; exit 1)
	python3 tools/equiv/check.py --netlist $(NETLIST) --design $(EQUIV_DESIGN) --lanes $(LANES) --work $(EQUIV_DIR) \
		--hints $(EQUIV_STAGES) --hints-netlist $(EQUIV_DIR)/synthesis/occlusion_blender.v \
		--synth-netlist $(EQUIV_SYNTH_NETLIST) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL) \
		--pnr "$(PNR)" --synth $(SYNTH) --checker $(EQUIV) $(if $(EQUIV_MUTATE),--mutate $(EQUIV_MUTATE)) \
		$(if $(EQUIV_REGISTER_NAMES),--register-names $(EQUIV_REGISTER_NAMES))
