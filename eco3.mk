# Release 1.5: the function of 1.4.1 with the two repairs of the stripe start (the first beats of a stripe
# taken from both inputs at one edge, and the settings copy of the start), synthesized with the settings of
# 1.2 and laid out again with those of 1.4

ECO3_DIR = build/eco3
ECO3_SRC = $(ECO3_DIR)/src
ECO3_PATCHES = eco/eco2_rtl.patch eco/eco2_model.patch eco/eco2_bench.patch eco/eco2_cases.patch \
	eco/eco3_rtl.patch eco/eco3_model.patch eco/eco3_bench.patch eco/eco3_cases.patch
ECO3_RTL = $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
ECO3_VARIANT ?= eco3
ECO3_RESULTS = $(FLOW_DIR)/results/asap7/occlusion_blender/$(ECO3_VARIANT)
ECO3_FINAL = $(FLOW_DIR)/results/asap7/occlusion_blender/$(ECO3_VARIANT)_eco

.PHONY: eco3-src eco3-cases-check eco3-bench

# Copy of the sources of 1.1 with the patches of 1.4.1 and of 1.5, and its design description
eco3-src: $(ECO3_DIR)/design.json

$(ECO3_DIR)/design.json: $(ECO1_DIR)/design.json $(wildcard $(ECO3_PATCHES)) scripts/eco1_design.py
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(addprefix $(ECO1_SRC)/,$(ECO1_TREE)) $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do \
		if [ ! -f $$patch ]; then echo "eco3: $$patch is missing"; exit 1; fi; \
		echo "eco3: applying $$patch"; \
		patch -d $(ECO3_SRC) -p1 -s -F 0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco1_design.py --src $(ECO3_SRC) --out $@

# Cases made again by the patched model, against the patched copy
eco3-cases-check: $(ECO3_DIR)/design.json
	rm -rf $(ECO3_DIR)/cases_check
	mkdir -p $(ECO3_DIR)/cases_check
	cp -r $(ECO3_SRC)/model $(ECO3_DIR)/cases_check/
	cd $(ECO3_DIR)/cases_check && python3 model/test_model.py && python3 model/make_cases.py
	diff -r $(ECO3_SRC)/tests/cases $(ECO3_DIR)/cases_check/tests/cases \
		&& echo "eco3-cases-check: the patched model writes the patched cases"

# Bench, mutants and coverage of the patched RTL
ECO3_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
eco3-bench: $(ECO3_DIR)/design.json
	signoff run signoff/occlusion_blender_eco3.toml --only $(ECO3_FUNCTION_CHECKS) --out build/signoff/eco3_function

# The one-lane bench of the patched RTL, with the bench script of the copy
.PHONY: eco3-bench-lanes1
eco3-bench-lanes1: $(ECO3_DIR)/design.json
	BENCH_LANES=1 BENCH_BUILD=$(abspath $(ECO3_DIR))/bench/obj_lanes1 $(ECO3_SRC)/tb/run_bench.sh

# One bench run of the patched copy, for the planted faults that take the repairs out of its RTL
ECO3_BENCH_TEST ?= core_reset
.PHONY: eco3-bench-run
eco3-bench-run:
	BENCH_BUILD=$(abspath $(ECO3_DIR))/bench/obj_run $(ECO3_SRC)/tb/run_bench.sh $(ECO3_BENCH_TEST)

# Synthesis of the patched RTL with the synthesis and port activity of 1.2
ECO3_SYNTH_DIR = $(ECO3_DIR)/synth
.PHONY: eco3-synth
eco3-synth: $(ECO3_SYNTH_DIR)/occlusion_blender.v

$(ECO3_SYNTH_DIR)/occlusion_blender.v: $(ECO3_DIR)/design.json $(LP_ACTIVITY) constraints/func.sdc $(LP_SYNTH_SCRIPT)
	mkdir -p $(ECO3_SYNTH_DIR)
	$(SYNTH) $(LP_SYNTH_SCRIPT) $(ECO3_SYNTH_DIR) $(LANES) $(LP_ACTIVITY) $(ECO3_RTL) > $(ECO3_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(ECO3_SYNTH_DIR)/synth.log; exit 1)
	@awk '/_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } END { printf "eco3-synth: %d cells, %.1f%% SLVT\n", cells, 100 * slvt / cells }' $(ECO3_SYNTH_DIR)/cells.rpt

# Layout of release 1.5: the stages, settings, ECO stage and floorplan check of 1.4 on the netlist of 1.5,
# in the results variants eco3 and eco3_eco
ECO3_SPARE = $(MAKE) --no-print-directory SPARE_VARIANT=$(ECO3_VARIANT) SPARE_DIR=$(ECO3_DIR) \
	SPARE_NETLIST_SOURCE=$(ECO3_SYNTH_DIR)/occlusion_blender.v
.PHONY: eco3 eco3-place eco3-cts eco3-grt
eco3: $(ECO3_SYNTH_DIR)/occlusion_blender.v
	$(ECO3_SPARE) spare

eco3-place eco3-cts eco3-grt: $(ECO3_SYNTH_DIR)/occlusion_blender.v
	$(ECO3_SPARE) $(patsubst eco3-%,spare-%,$@)

# Timing of the placement, the clock tree and the final layout by endpoint, stage, interface and group
.PHONY: eco3-study eco3-study-final
eco3-study eco3-study-final:
	$(ECO3_SPARE) $(patsubst eco3-%,spare-%,$@)

# Prove the netlist of 1.5 equal to the patched RTL, the final layout's unless ECO3_NETLIST names another.
# The spare cells drive nothing, so the proof holds them out of every cone.
ECO3_NETLIST ?= $(ECO3_FINAL)/6_final.odb
.PHONY: eco3-equiv
eco3-equiv: $(ECO3_DIR)/design.json $(ECO3_SYNTH_DIR)/occlusion_blender.v
	$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(ECO3_DIR)/design.json EQUIV_DIR=$(ECO3_DIR)/equiv \
		SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT) EQUIV_SYNTH_ARGS=$(LP_ACTIVITY) \
		EQUIV_SYNTH_NETLIST=$(ECO3_SYNTH_DIR)/occlusion_blender.v NETLIST=$(ECO3_NETLIST)

# Hand-off views of release 1.5 from its final layout
ECO3_HANDOFF = $(MAKE) --no-print-directory FINAL_DIR=$(ECO3_FINAL) HANDOFF_DIR=$(ECO3_DIR)/handoff
.PHONY: eco3-handoff eco3-views eco3-views-check
eco3-handoff: $(ECO3_FINAL)/6_final.gds
	$(ECO3_HANDOFF) handoff

eco3-views: $(ECO3_FINAL)/6_final.gds
	$(ECO3_HANDOFF) views VIEWS_COMMITTED=views/eco3

eco3-views-check: $(ECO3_FINAL)/6_final.gds
	$(ECO3_HANDOFF) views-check

# Own checks on the layout of 1.5, those of 1.4 on its variants
ECO3_CHECKS_DIR = $(ECO3_DIR)/checks
.PHONY: eco3-check-floorplan eco3-flow-check eco3-spare-check eco3-check-static eco3-port-check eco3-scan-check \
	eco3-power-check eco3-xcheck eco3-dropin-check eco3-checks
eco3-check-floorplan:
	$(ECO3_SPARE) spare-check-floorplan SPARE_PLACED_DEF=$(ECO3_FINAL)/6_final.def

eco3-flow-check eco3-spare-check eco3-check-static eco3-port-check eco3-scan-check:
	$(ECO3_SPARE) $(patsubst eco3-%,spare-%,$@)

eco3-power-check: $(ECO3_DIR)/design.json
	python3 scripts/idle_power.py --simulator '$(NETSIM)' --design $(ECO3_DIR)/design.json --netlist $(ECO3_FINAL)/6_final.v \
		--sdc $(ECO3_FINAL)/6_final.sdc --spef $(ECO3_FINAL)/6_final.spef --build $(ECO3_CHECKS_DIR)/power

eco3-xcheck: $(ECO3_DIR)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO3_SRC)/rtl XCHECK_DIR=$(ECO3_CHECKS_DIR)/xcheck \
		CHECKED_RESULTS=$(ECO3_FINAL)

# Drop-in: the abstract of 1.5 has the outline and every pin, supplies included, of that of 1.4
ECO3_DROPIN_LEF ?= views/eco3/occlusion_blender.lef
eco3-dropin-check:
	python3 scripts/check_dropin.py views/spare/occlusion_blender.lef $(ECO3_DROPIN_LEF)

eco3-checks:
	$(MAKE) --no-print-directory -k eco3-check-floorplan eco3-flow-check eco3-spare-check eco3-equiv eco3-check-static \
		eco3-port-check eco3-scan-check eco3-power-check eco3-xcheck eco3-views-check eco3-dropin-check

# Constraints and taps on the placed design of 1.5
.PHONY: eco3-early
eco3-early: $(ECO3_DIR)/design.json
	signoff run signoff/occlusion_blender_eco3.toml --early $(ECO3_RESULTS)/3_place.def --out build/signoff/eco3_early

# The part of CI for release 1.5: its cases, its bench at two lanes and at one, its layout with the flow gate, the spare, port-cell
# and drop-in checks, the early sign-off and the proof
.PHONY: eco3-ci
eco3-ci:
	$(MAKE) --no-print-directory eco3-cases-check
	$(MAKE) --no-print-directory eco3-bench ECO3_FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory eco3-bench-lanes1
	$(MAKE) --no-print-directory eco3
	$(MAKE) --no-print-directory eco3-early
	$(MAKE) --no-print-directory eco3-flow-check
	$(MAKE) --no-print-directory eco3-spare-check
	$(MAKE) --no-print-directory eco3-port-check
	$(MAKE) --no-print-directory eco3-dropin-check
	$(MAKE) --no-print-directory eco3-equiv

# Layout picture of release 1.5
.PHONY: eco3-picture
eco3-picture: build/pictures/layout_eco3.png

build/pictures/layout_eco3.png: $(ECO3_FINAL)/6_final.def scripts/layout_picture.py
	mkdir -p build/pictures
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@
