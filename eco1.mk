# ECO 1: a camera depth of 65,535 is no measurement, made on the routed 1.0 database

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_model.patch eco/eco1_bench.patch eco/eco1_cases.patch
ECO1_TREE = rtl model tb tests design.json
ECO1_TREE_FILES = $(shell git ls-files $(ECO1_TREE) 2>/dev/null)
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_RESULTS = $(FLOW_DIR)/results/asap7/occlusion_blender/eco1
ECO1_LOGS = $(FLOW_DIR)/logs/asap7/occlusion_blender/eco1
ECO1_FLOW = $(FLOW) FLOW_VARIANT=eco1 NUM_CORES=$(ECO_THREADS)
ECO1_START = $(FINAL_RESULTS)/6_final.odb

.PHONY: eco1-picture eco1-src eco1-synth eco1 eco1-cases-check eco1-bench eco1-equiv eco1-handoff eco1-views eco1-views-check eco1-checks

# Patched copy of the sources, and its design description
eco1-src: $(ECO1_DIR)/design.json

$(ECO1_DIR)/design.json: $(ECO1_PATCHES) $(ECO1_TREE_FILES) scripts/eco1_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_TREE) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -d $(ECO1_SRC) -p1 -s -F 0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco1_design.py --src $(ECO1_SRC) --out $@

# Cases made again by the patched model, against the patched copy
eco1-cases-check: $(ECO1_DIR)/design.json
	rm -rf $(ECO1_DIR)/cases_check
	mkdir -p $(ECO1_DIR)/cases_check
	cp -r $(ECO1_SRC)/model $(ECO1_DIR)/cases_check/
	cd $(ECO1_DIR)/cases_check && python3 model/test_model.py && python3 model/make_cases.py
	diff -r $(ECO1_SRC)/tests/cases $(ECO1_DIR)/cases_check/tests/cases \
		&& echo "eco1-cases-check: the patched model writes the patched cases"

# Bench, mutants and coverage of the patched RTL
ECO1_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
eco1-bench: $(ECO1_DIR)/design.json
	signoff run signoff/occlusion_blender_eco1.toml --only $(ECO1_FUNCTION_CHECKS) --out build/signoff/eco1_function

# Synthesis of the patched RTL, which the equivalence checks compare with
eco1-synth: $(ECO1_SYNTH_DIR)/occlusion_blender.v

$(ECO1_SYNTH_DIR)/occlusion_blender.v: $(ECO1_DIR)/design.json constraints/func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(ECO1_SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(ECO1_SYNTH_DIR) $(LANES) $(ECO1_RTL) > $(ECO1_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(ECO1_SYNTH_DIR)/synth.log; exit 1)

# Change the routed 1.0 database, route the touched nets and hold the margins
eco1: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_1_fill.odb: $(FINAL_RESULTS)/6_final.gds flow/eco1.tcl constraints/func.sdc
	$(ECO1_FLOW) run RUN_SCRIPT=flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 ECO_SOURCE=$(ECO1_START) \
		OPENROAD_CMD='$(PNR) -no_init -threads $(ECO_THREADS)'

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_FLOW) do-6_report do-gds elapsed
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(ECO1_RESULTS)/6_final.def

# Prove the ECO's netlist equal to the patched RTL
eco1-equiv: $(ECO1_DIR)/design.json $(ECO1_SYNTH_DIR)/occlusion_blender.v
	$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(ECO1_DIR)/design.json EQUIV_DIR=$(ECO1_DIR)/equiv \
		EQUIV_SYNTH_NETLIST=$(ECO1_SYNTH_DIR)/occlusion_blender.v NETLIST=$(ECO1_RESULTS)/6_final.odb

# Hand-off views of release 1.1 from the ECO's layout
ECO1_HANDOFF = $(MAKE) --no-print-directory FINAL_DIR=$(ECO1_RESULTS) HANDOFF_DIR=$(ECO1_DIR)/handoff
eco1-handoff: $(ECO1_RESULTS)/6_final.gds
	$(ECO1_HANDOFF) handoff

eco1-views: $(ECO1_RESULTS)/6_final.gds
	$(ECO1_HANDOFF) views VIEWS_COMMITTED=views/eco1

eco1-views-check: $(ECO1_RESULTS)/6_final.gds
	$(ECO1_HANDOFF) views-check

# Own checks on the ECO's layout
ECO1_CHECKS_DIR = $(ECO1_DIR)/checks
ECO1_CHECKED = CHECKED_RESULTS=$(ECO1_RESULTS) CHECKS_DIR=$(ECO1_CHECKS_DIR)
eco1-flow-check:
	python3 scripts/check_flow.py --logs $(ECO1_LOGS) --stage eco1

.PHONY: eco1-check-floorplan eco1-check-static eco1-scan-check eco1-power-check eco1-xcheck
eco1-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(ECO1_RESULTS)/6_final.def

eco1-check-static:
	$(MAKE) --no-print-directory check-static $(ECO1_CHECKED)

eco1-scan-check:
	$(MAKE) --no-print-directory scan-check $(ECO1_CHECKED)

eco1-power-check: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory power-check $(ECO1_CHECKED) POWER_DESIGN=$(ECO1_DIR)/design.json

eco1-xcheck: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO1_SRC)/rtl XCHECK_DIR=$(ECO1_CHECKS_DIR)/xcheck

eco1-checks:
	$(MAKE) --no-print-directory -k eco1-check-floorplan eco1-flow-check eco1-check-static eco1-scan-check \
		eco1-power-check eco1-xcheck eco1-views-check

# The ECO's part of CI: its cases, its bench, the ECO on the routed 1.0 block, the flow gate and the proof
.PHONY: eco1-ci
eco1-ci:
	$(MAKE) --no-print-directory eco1-cases-check
	$(MAKE) --no-print-directory eco1-bench ECO1_FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory eco1-flow-check
	$(MAKE) --no-print-directory eco1-equiv

# Layout picture of the ECO's layout
eco1-picture: build/pictures/layout_eco1.png

build/pictures/layout_eco1.png: $(ECO1_RESULTS)/6_final.def scripts/layout_picture.py
	mkdir -p build/pictures
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@ -rd mark=^eco1_
