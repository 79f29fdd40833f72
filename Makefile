# Occlusion blender build

include tools/tools.mk
include tools/xcheck.mk
include tools/equiv.mk

LANES ?= 2
SYNTH_DIR ?= build/synth
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || echo rtl/*.sv)

FLOW_DIR = build/flow
FLOW_RESULTS = $(FLOW_DIR)/results/asap7/occlusion_blender/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_DIR) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth outline floorplan place cts route gds check-floorplan clean-flow

# Synthesis
synth: $(SYNTH_DIR)/occlusion_blender.v

$(SYNTH_DIR)/occlusion_blender.v: $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) $(SYNTH_SCRIPT) $(SYNTH_DIR) $(LANES) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@awk '/_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } END { printf "synth: %d cells, %.1f%% SLVT\n", cells, 100 * slvt / cells }' $(SYNTH_DIR)/cells.rpt

# Outline and macro slots, regenerated only on purpose because the outline is frozen with the RTL
outline: $(SYNTH_DIR)/occlusion_blender.v
	python3 flow/floorplan.py --cells $(SYNTH_DIR)/cells.rpt --outline flow/outline.mk --macros flow/macros.tcl

# Layout stages, all made again when the netlist or any setting changes
FLOW_SETTINGS = $(filter-out flow/eco.% flow/eco1.%,$(wildcard flow/*.mk flow/*.tcl constraints/*.sdc)) tools/tools.mk

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/occlusion_blender.v $(FLOW_SETTINGS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/[1-6]_*
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: constraints/func.sdc
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan
	DB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOW_RESULTS)/2_floorplan.def $(PNR) flow/write_def.tcl

place: floorplan
	$(FLOW) place
	DB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(FLOW_RESULTS)/3_place.def $(PNR) flow/write_def.tcl
	$(MAKE) --no-print-directory check-floorplan

cts: place
	$(FLOW) cts

route: cts
	$(FLOW) route

gds: route
	$(FLOW) finish
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(FLOW_RESULTS)/6_final.def

# Timing ECO on the routed block, the flow's last stage
include flow/eco.mk

# Hand-off views from the final layout
FINAL_DIR = $(FINAL_RESULTS)
include handoff.mk

# ECO 1 on the final layout
include eco1.mk

# Release 1.2, the low-power implementation
include lp.mk

# Study of the 1.6 GHz speed grade
include g1600.mk

# Release 1.4, the 1.41 GHz block with spare cells
include spare.mk

# Release 1.5, the repairs of the stripe start laid out again
include eco3.mk

.PHONY: final
final: gds
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(FINAL_RESULTS)/6_final.def

PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def

check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOW_RESULTS)/2_floorplan.def \
		--placed $(PLACED_DEF)

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/objects

# Model, cases and bench
.PHONY: model-check cases-check arith-check bench picture flow-check early ci

model-check:
	python3 model/test_model.py

cases-check:
	python3 model/make_cases.py
	git diff --exit-code --stat tests/cases && echo "cases-check: the generated cases match the committed ones"

arith-check:
	python3 tests/lane_arithmetic.py

# The bench at one lane, which the sign-off command's extra benches cannot carry (see runs/bench.rst)
.PHONY: bench-lanes1
bench-lanes1:
	BENCH_LANES=1 tb/run_bench.sh

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
bench:
	signoff run signoff/occlusion_blender.toml --only $(FUNCTION_CHECKS) --out build/signoff/function

# Layout picture of the routed block
picture: build/pictures/layout.png

build/pictures/layout.png: $(FINAL_RESULTS)/6_final.def scripts/layout_picture.py
	mkdir -p build/pictures
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@

# Flow gate: slack, router violations and overflow of the last stage
flow-check:
	python3 scripts/check_flow.py --logs $(FLOW_DIR)/logs/asap7/occlusion_blender/base --stage finish
	python3 scripts/check_flow.py --logs $(FLOW_DIR)/logs/asap7/occlusion_blender/eco --stage eco

# Constraints and taps on the placed design
early:
	signoff run signoff/occlusion_blender.toml --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

# CI runs its jobs two at a time, each job's steps one after another. Every flow keeps its own thread
# count, so the layouts are those of a serial run. A job waits for the jobs whose results it reads:
# the generated cases, the patched RTL and its port activity, the netlist of 1.2, and the layout of 1.1
# that the early sign-off of 1.3 and 1.4 compares with.
CI_JOBS ?= 2
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=recurse ci-jobs

CI_STEP = $(MAKE) --no-print-directory -j1
.PHONY: ci-jobs ci-cases ci-function ci-rtl ci-base ci-base-checks ci-eco1 ci-lp-synth ci-lp ci-g1600 ci-g1600-checks \
	ci-spare ci-spare-checks ci-eco3
ci-jobs: ci-function ci-base-checks ci-eco1 ci-lp ci-g1600-checks ci-spare-checks ci-eco3

ci-cases:
	$(CI_STEP) model-check cases-check arith-check

ci-function: ci-cases
	$(CI_STEP) bench bench-lanes1

ci-rtl: ci-cases
	$(CI_STEP) $(ECO1_DIR)/design.json $(LP_ACTIVITY)

ci-base: ci-cases
	$(CI_STEP) final

ci-base-checks: ci-base
	$(CI_STEP) check-floorplan flow-check equiv views-check early

ci-eco1: ci-base ci-rtl
	$(CI_STEP) eco1-ci

ci-lp-synth: ci-rtl
	$(CI_STEP) lp-synth

ci-lp: ci-lp-synth
	$(CI_STEP) lp-ci

ci-g1600: ci-rtl
	$(CI_STEP) g1600

ci-g1600-checks: ci-g1600 ci-eco1
	$(CI_STEP) g1600-ci-checks

ci-spare: ci-lp-synth
	$(CI_STEP) spare

ci-spare-checks: ci-spare ci-eco1
	$(CI_STEP) spare-ci-checks

ci-eco3: ci-spare ci-rtl
	$(CI_STEP) eco3-ci

# Own checks on the routed design, the final layout unless CHECKED_RESULTS names another
CHECKED_RESULTS ?= $(FINAL_RESULTS)
.PHONY: check-static
check-static:
	python3 scripts/check_vt_share.py $(CHECKED_RESULTS)/6_final.def
	python3 scripts/check_instances.py $(FLOW_RESULTS)/3_place.def $(CHECKED_RESULTS)/6_final.def
	python3 scripts/clock_report.py --netlist $(CHECKED_RESULTS)/6_final.v --spef $(CHECKED_RESULTS)/6_final.spef \
		--sdc constraints/func.sdc --work $(CHECKS_DIR)/static/clock

# Scan shift through every chain, and the idle-power ratio, on the routed netlist
CHECKS_DIR = build/checks
.PHONY: scan-check power-check
scan-check:
	python3 scripts/scan_shift.py --simulator '$(NETSIM)' --netlist $(CHECKED_RESULTS)/6_final.v \
		--chains $(FLOW_RESULTS)/scan_chains.txt --build $(CHECKS_DIR)/scan
POWER_DESIGN ?= design.json
power-check:
	python3 scripts/idle_power.py --simulator '$(NETSIM)' --design $(POWER_DESIGN) --netlist $(CHECKED_RESULTS)/6_final.v \
		--sdc $(CHECKED_RESULTS)/6_final.sdc --spef $(CHECKED_RESULTS)/6_final.spef --build $(CHECKS_DIR)/power

# Whole sign-off from a clean checkout: the 1.0 block to its final GDS, ECO 1 on it, the low-power block
# of 1.2, the 1.6 GHz block of 1.3, the block with spare cells of 1.4, the block of 1.5, the sign-off
# command on each, and the own checks. SIGNOFF_ARGS takes --release and --record.
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff: final
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory eco1 eco1-synth eco1-handoff
	$(MAKE) --no-print-directory lp lp-handoff
	$(MAKE) --no-print-directory g1600 g1600-design g1600-handoff
	$(MAKE) --no-print-directory spare spare-handoff
	$(MAKE) --no-print-directory eco3 eco3-handoff
	status=0; \
	signoff run signoff/occlusion_blender.toml $(SIGNOFF_ARGS) --out build/signoff/occlusion_blender || status=1; \
	signoff run signoff/occlusion_blender_eco1.toml $(SIGNOFF_ARGS) --out build/signoff/occlusion_blender_eco1 \
		|| status=1; \
	signoff run signoff/occlusion_blender_lp.toml $(SIGNOFF_ARGS) --out build/signoff/occlusion_blender_lp \
		|| status=1; \
	signoff run signoff/occlusion_blender_g1600.toml $(SIGNOFF_ARGS) --out build/signoff/occlusion_blender_g1600 \
		|| status=1; \
	signoff run signoff/occlusion_blender_spare.toml $(SIGNOFF_ARGS) --out build/signoff/occlusion_blender_spare \
		|| status=1; \
	signoff run signoff/occlusion_blender_eco3.toml $(SIGNOFF_ARGS) --out build/signoff/occlusion_blender_eco3 \
		|| status=1; \
	$(MAKE) --no-print-directory -k check-floorplan flow-check equiv check-static scan-check power-check xcheck \
		arith-check views-check || status=1; \
	$(MAKE) --no-print-directory -k eco1-cases-check eco1-equiv eco1-checks || status=1; \
	$(MAKE) --no-print-directory -k lp-checks || status=1; \
	$(MAKE) --no-print-directory -k g1600-checks || status=1; \
	$(MAKE) --no-print-directory -k spare-checks || status=1; \
	$(MAKE) --no-print-directory -k eco3-cases-check eco3-bench-lanes1 eco3-checks || status=1; \
	exit $$status
