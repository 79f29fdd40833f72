# Release 1.3, the 1.6 GHz speed grade: the function of 1.1 (the 1.0 RTL with ECO 1) with the core clock
# at 625 ps and csr_clk at 1,250 ps, implemented from synthesis with the ports, pins and outline of 1.1.
# The study targets (g1600-study, g1600-trial, g1600-apart, g1600-stage-power) run beside it.

G1600_DIR = build/g1600
G1600_SYNTH_DIR = $(G1600_DIR)/synth
G1600_SDC = constraints/g1600/func.sdc
G1600_VARIANT = g1600
G1600_RESULTS = $(FLOW_DIR)/results/asap7/occlusion_blender/$(G1600_VARIANT)
G1600_LOGS = $(FLOW_DIR)/logs/asap7/occlusion_blender/$(G1600_VARIANT)
G1600_THREADS ?= 8
G1600_FLOW = env $(G1600_PNR_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/g1600/config.mk \
	WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(G1600_VARIANT) NUM_CORES=$(G1600_THREADS) \
	-o $(G1600_RESULTS)/1_2_yosys.v -o $(G1600_RESULTS)/1_2_yosys.sdc
G1600_SETTINGS = $(wildcard flow/g1600/*.mk flow/g1600/*.tcl) $(LP_SETTINGS) $(G1600_SDC)

.PHONY: g1600 g1600-synth g1600-floorplan g1600-place g1600-cts g1600-grt g1600-route g1600-gds

# Synthesis of the patched RTL with the settings of 1.2 and the faster clocks
g1600-synth: $(G1600_SYNTH_DIR)/occlusion_blender.v

$(G1600_SYNTH_DIR)/occlusion_blender.v: $(ECO1_DIR)/design.json $(LP_ACTIVITY) $(G1600_SDC) $(LP_SYNTH_SCRIPT)
	mkdir -p $(G1600_SYNTH_DIR)
	SYNTH_SDC=$(G1600_SDC) $(SYNTH) $(LP_SYNTH_SCRIPT) $(G1600_SYNTH_DIR) $(LANES) $(LP_ACTIVITY) $(ECO1_RTL) \
		> $(G1600_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(G1600_SYNTH_DIR)/synth.log; exit 1)
	@awk '/_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } END { printf "g1600-synth: %d cells, %.1f%% SLVT\n", cells, 100 * slvt / cells }' $(G1600_SYNTH_DIR)/cells.rpt

# Layout stages, made again when the netlist or any setting changes
$(G1600_RESULTS)/1_2_yosys.v: $(G1600_SYNTH_DIR)/occlusion_blender.v $(G1600_SETTINGS)
	mkdir -p $(G1600_RESULTS)
	rm -f $(G1600_RESULTS)/[1-6]_*
	cp $< $@

$(G1600_RESULTS)/1_2_yosys.sdc: $(G1600_SDC)
	mkdir -p $(G1600_RESULTS)
	cp $< $@

g1600-floorplan: $(G1600_RESULTS)/1_2_yosys.v $(G1600_RESULTS)/1_2_yosys.sdc
	$(G1600_FLOW) floorplan
	DB_FILE=$(G1600_RESULTS)/2_floorplan.odb DEF_FILE=$(G1600_RESULTS)/2_floorplan.def $(PNR) flow/write_def.tcl

g1600-place: g1600-floorplan
	$(G1600_FLOW) place
	DB_FILE=$(G1600_RESULTS)/3_place.odb DEF_FILE=$(G1600_RESULTS)/3_place.def $(PNR) flow/write_def.tcl
	$(MAKE) --no-print-directory g1600-check-floorplan G1600_PLACED_DEF=$(G1600_RESULTS)/3_place.def

g1600-cts: g1600-place
	$(G1600_FLOW) cts

# Global routing with its timing repair, to read how far the tree's slack carries
g1600-grt: g1600-cts
	$(G1600_FLOW) grt

g1600-route: g1600-cts
	$(G1600_FLOW) route

g1600-gds: g1600-route
	$(G1600_FLOW) finish

# The timing ECO stage of 1.0 on the routed block. On run S2 sign-off read FF hold up to 6.3 ps below the
# flow's at the ends within 20 ps of their limit, so the stage pads to 7 ps. The flow's own repair keeps
# the 4 ps of 1.2: at 7 ps it put hold buffers on the rendered inputs' setup path, which then missed
# the setup margin by 9.7 ps after routing (run S3, runs/g1600.rst).
G1600_ECO_HOLD_MARGIN = 7
G1600_FINAL = $(FLOW_DIR)/results/asap7/occlusion_blender/$(G1600_VARIANT)_eco
G1600_FINAL_LOGS = $(FLOW_DIR)/logs/asap7/occlusion_blender/$(G1600_VARIANT)_eco
G1600_ECO_FLOW = env $(G1600_PNR_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/g1600/config.mk \
	WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(G1600_VARIANT)_eco NUM_CORES=$(ECO_THREADS)

$(G1600_FINAL)/6_1_fill.odb: $(G1600_RESULTS)/6_final.odb flow/eco.tcl $(G1600_SDC)
	$(G1600_ECO_FLOW) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$< \
		ECO_HOLD_MARGIN=$(G1600_ECO_HOLD_MARGIN) ECO_HOLD_ARGS=$(LP_ECO_HOLD_ARGS) ECO_HOOK=flow/lp/eco_hook.tcl \
		OPENROAD_CMD='$(PNR) -no_init -threads $(ECO_THREADS)'

$(G1600_FINAL)/6_final.gds: $(G1600_FINAL)/6_1_fill.odb
	cp $(G1600_FINAL)/6_1_fill.sdc $(G1600_FINAL)/6_final.sdc
	$(G1600_ECO_FLOW) do-6_report do-gds elapsed

# The floorplan settings of 1.3 are those of 1.0, which flow/g1600/config.mk includes through those of 1.2
G1600_PLACED_DEF ?= $(G1600_RESULTS)/3_place.def
.PHONY: g1600-check-floorplan
g1600-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(G1600_RESULTS)/2_floorplan.def \
		--placed $(G1600_PLACED_DEF)

# The final layout of release 1.3
g1600: g1600-gds
	$(MAKE) --no-print-directory $(G1600_FINAL)/6_final.gds
	$(MAKE) --no-print-directory g1600-check-floorplan G1600_PLACED_DEF=$(G1600_FINAL)/6_final.def

# Timing of the study's placement and clock tree at the slow corner (setup) and the fast corner (hold),
# by endpoint, pipeline stage, port interface and path group (scripts/timing_study.*)
# (G1600_STUDY_SDC names other constraints, such as those of 1.2 for its own layout)
G1600_STUDY = $(G1600_DIR)/study_$(G1600_VARIANT)
G1600_STUDY_SDC ?= $(G1600_SDC)
G1600_STUDY_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STUDY_SDC=$(G1600_STUDY_SDC) \
	STUDY_SLOW_LIBS="$(call handoff_libs,ss)" STUDY_FAST_LIBS="$(call handoff_libs,ff)"
.PHONY: g1600-study g1600-study-final
g1600-study:
	for stage in place cts; do \
		mkdir -p $(G1600_STUDY)/$$stage; \
		database=$(G1600_RESULTS)/3_place.odb; \
		if [ $$stage = cts ]; then database=$(G1600_RESULTS)/4_cts.odb; fi; \
		env $(G1600_STUDY_ENV) STUDY_ODB=$$database STUDY_STAGE=$$stage STUDY_OUT=$(G1600_STUDY)/$$stage \
			$(PNR) -threads 4 scripts/timing_study.tcl > $(G1600_STUDY)/$$stage/timing.log 2>&1 \
			|| { tail -20 $(G1600_STUDY)/$$stage/timing.log; exit 1; }; \
		python3 scripts/timing_study.py $(G1600_STUDY)/$$stage > $(G1600_STUDY)/$$stage/tables.txt || exit 1; \
		echo "g1600-study: $$stage tables in $(G1600_STUDY)/$$stage/tables.txt"; \
	done

# The same tables on the final layout, with its extracted wires at both corners
g1600-study-final:
	mkdir -p $(G1600_STUDY)/final
	env $(G1600_STUDY_ENV) STUDY_ODB=$(G1600_FINAL)/6_final.odb STUDY_SPEF=$(G1600_FINAL)/6_final.spef STUDY_STAGE=final \
		STUDY_OUT=$(G1600_STUDY)/final $(PNR) -threads 4 scripts/timing_study.tcl > $(G1600_STUDY)/final/timing.log 2>&1 \
		|| { tail -20 $(G1600_STUDY)/final/timing.log; exit 1; }
	python3 scripts/timing_study.py $(G1600_STUDY)/final > $(G1600_STUDY)/final/tables.txt
	@echo "g1600-study-final: tables in $(G1600_STUDY)/final/tables.txt"

# Trial of the layout's own timing levers on the same netlist, in a variant of its own
# (G1600_TRIAL_PRICES in tools/tools.mk)
.PHONY: g1600-trial
g1600-trial:
	G1600_PRICES='$(G1600_TRIAL_PRICES)' $(MAKE) --no-print-directory g1600-grt g1600-study G1600_VARIANT=g1600t

# The trial's four price changes apart, each run with one of them back at its value of 1.2, through the
# clock tree with its timing and power (variants g1600a_spend, g1600a_power, g1600a_copies, g1600a_effort)
G1600_APART = spend power copies effort
.PHONY: g1600-apart $(addprefix g1600-apart-,$(G1600_APART))
g1600-apart: $(addprefix g1600-apart-,$(G1600_APART))

$(addprefix g1600-apart-,$(G1600_APART)): g1600-apart-%:
	G1600_PRICES='$(G1600_APART_PRICES_$*)' $(MAKE) --no-print-directory g1600-cts G1600_VARIANT=g1600a_$*
	$(MAKE) --no-print-directory g1600-study g1600-stage-power G1600_VARIANT=g1600a_$*

# Busy and idle standard-cell power after the clock tree, from the workload run at 625 ps on the
# netlist of G1600_VARIANT with parasitics estimated from the placement
G1600_POWER_DIR = $(G1600_DIR)/power_$(G1600_VARIANT)
.PHONY: g1600-stage-power
g1600-stage-power: $(ECO1_DIR)/design.json
	mkdir -p $(G1600_POWER_DIR)
	env LIB_FILES="$(call handoff_libs,ss)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DB_FILE=$(G1600_RESULTS)/4_1_cts.odb \
		SDC_FILE=$(G1600_SDC) OUT_DIR=$(G1600_POWER_DIR) $(PNR) scripts/power/stage_views.tcl > $(G1600_POWER_DIR)/views.log 2>&1 \
		|| (tail -5 $(G1600_POWER_DIR)/views.log; exit 1)
	python3 scripts/idle_power.py --simulator '$(NETSIM)' --design $(ECO1_DIR)/design.json --netlist $(G1600_POWER_DIR)/stage.v \
		--sdc $(G1600_POWER_DIR)/stage.sdc --spef $(G1600_POWER_DIR)/stage.spef --build $(G1600_POWER_DIR)/power --period-ns 0.625

# Design description of release 1.3: the patched copy of 1.1 with both clocks of the speed grade, and
# every bench run at 625 ps
G1600_DESIGN = $(G1600_DIR)/design.json
.PHONY: g1600-design
g1600-design: $(G1600_DESIGN)

$(G1600_DESIGN): $(ECO1_DIR)/design.json scripts/g1600_design.py
	python3 scripts/g1600_design.py --base $< --clk-ns 0.625 --config flow/g1600/config.mk --sdc $(G1600_SDC) --out $@

# Bench, mutants and coverage of release 1.3
G1600_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
.PHONY: g1600-bench
g1600-bench: $(G1600_DESIGN)
	signoff run signoff/occlusion_blender_g1600.toml --only $(G1600_FUNCTION_CHECKS) --out build/signoff/g1600_function

# Prove the netlist of 1.3 equal to its RTL, the final layout's unless G1600_NETLIST names another
G1600_NETLIST ?= $(G1600_FINAL)/6_final.odb
.PHONY: g1600-equiv
g1600-equiv: $(G1600_DESIGN) $(G1600_SYNTH_DIR)/occlusion_blender.v
	$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(G1600_DESIGN) EQUIV_DIR=$(G1600_DIR)/equiv \
		SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT) EQUIV_SYNTH_ARGS=$(LP_ACTIVITY) \
		EQUIV_SYNTH_NETLIST=$(G1600_SYNTH_DIR)/occlusion_blender.v NETLIST=$(G1600_NETLIST)

# Hand-off views of release 1.3 from its final layout, with the constraints of the speed grade
G1600_HANDOFF = $(MAKE) --no-print-directory FINAL_DIR=$(G1600_FINAL) HANDOFF_DIR=$(G1600_DIR)/handoff \
	HANDOFF_CONSTRAINTS=constraints/g1600
.PHONY: g1600-handoff g1600-views g1600-views-check
g1600-handoff: $(G1600_FINAL)/6_final.gds
	$(G1600_HANDOFF) handoff

g1600-views: $(G1600_FINAL)/6_final.gds
	$(G1600_HANDOFF) views VIEWS_COMMITTED=views/g1600

g1600-views-check: $(G1600_FINAL)/6_final.gds
	$(G1600_HANDOFF) views-check

# Own checks on the layout of 1.3
G1600_CHECKS_DIR = $(G1600_DIR)/checks
.PHONY: g1600-flow-check g1600-check-static g1600-port-check g1600-scan-check g1600-power-check g1600-xcheck \
	g1600-dropin-check g1600-checks
# The routed block before the ECO stage is held to no router violation and no overflow, and the ECO
# stage, the flow's last, to its slack as well. On run S4 routing left FF hold at -0.11 ps, which the
# ECO stage's margin of 7 ps repairs.
g1600-flow-check:
	python3 scripts/check_flow.py --logs $(G1600_LOGS) --stage finish --slack-later
	python3 scripts/check_flow.py --logs $(G1600_FINAL_LOGS) --stage eco

g1600-check-static:
	python3 scripts/check_vt_share.py $(G1600_FINAL)/6_final.def
	python3 scripts/check_instances.py $(G1600_RESULTS)/3_place.def $(G1600_FINAL)/6_final.def
	python3 scripts/clock_report.py --netlist $(G1600_FINAL)/6_final.v --spef $(G1600_FINAL)/6_final.spef \
		--sdc $(G1600_SDC) --work $(G1600_CHECKS_DIR)/static/clock

# Each input's first cell within 6.1 um of its pin and each scan output's driver within 8 um, as in 1.1
g1600-port-check:
	python3 scripts/check_port_cells.py $(G1600_FINAL)/6_final.def --chains $(G1600_RESULTS)/scan_chains.txt

g1600-scan-check:
	python3 scripts/scan_shift.py --simulator '$(NETSIM)' --netlist $(G1600_FINAL)/6_final.v \
		--chains $(G1600_RESULTS)/scan_chains.txt --build $(G1600_CHECKS_DIR)/scan

g1600-power-check: $(G1600_DESIGN)
	python3 scripts/idle_power.py --simulator '$(NETSIM)' --design $(G1600_DESIGN) --netlist $(G1600_FINAL)/6_final.v \
		--sdc $(G1600_FINAL)/6_final.sdc --spef $(G1600_FINAL)/6_final.spef --build $(G1600_CHECKS_DIR)/power --period-ns 0.625

g1600-xcheck: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO1_SRC)/rtl XCHECK_DIR=$(G1600_CHECKS_DIR)/xcheck \
		CHECKED_RESULTS=$(G1600_FINAL)

# Drop-in: the abstract of 1.3 has the outline and every pin, supplies included, of that of 1.1
G1600_DROPIN_LEF ?= views/g1600/occlusion_blender.lef
g1600-dropin-check:
	python3 scripts/check_dropin.py views/eco1/occlusion_blender.lef $(G1600_DROPIN_LEF)

g1600-checks:
	$(MAKE) --no-print-directory -k g1600-check-floorplan G1600_PLACED_DEF=$(G1600_FINAL)/6_final.def
	$(MAKE) --no-print-directory -k g1600-flow-check g1600-equiv g1600-check-static g1600-port-check g1600-scan-check \
		g1600-power-check g1600-xcheck g1600-views-check g1600-dropin-check

# Hold buffers by path class on the final layout
.PHONY: g1600-hold-buffers
g1600-hold-buffers:
	LIB_FILES="$(call handoff_libs,ss)" DB_FILE=$(G1600_FINAL)/6_final.odb SDC_FILE=$(G1600_FINAL)/6_final.sdc \
		SPEF_FILE=$(G1600_FINAL)/6_final.spef $(PNR) scripts/hold_buffers.tcl

# Layout picture of release 1.3
.PHONY: g1600-picture
g1600-picture: build/pictures/layout_g1600.png

build/pictures/layout_g1600.png: $(G1600_FINAL)/6_final.def scripts/layout_picture.py
	mkdir -p build/pictures
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@

# Constraints and taps on the placed design of 1.3
.PHONY: g1600-early
g1600-early: $(G1600_DESIGN)
	signoff run signoff/occlusion_blender_g1600.toml --early $(G1600_RESULTS)/3_place.def --out build/signoff/g1600_early

# The part of CI for release 1.3: its flow, the flow gate, the port cells, the early sign-off, the proof
# and the drop-in check
.PHONY: g1600-ci
g1600-ci:
	$(MAKE) --no-print-directory g1600
	$(MAKE) --no-print-directory g1600-ci-checks

# The checks of that part, once the layout of 1.3 and that of 1.1, which its early sign-off compares, are built
.PHONY: g1600-ci-checks
g1600-ci-checks:
	$(MAKE) --no-print-directory g1600-early
	$(MAKE) --no-print-directory g1600-flow-check
	$(MAKE) --no-print-directory g1600-port-check
	$(MAKE) --no-print-directory g1600-equiv
	$(MAKE) --no-print-directory g1600-dropin-check

# Correlation of the flow's hold with sign-off's on the final layout, at SS and FF, from the output folder
# of a sign-off run on it (G1600_HOLD_SIGNOFF), which the ECO stage's hold margin is set from
G1600_HOLD_SIGNOFF ?= build/signoff/occlusion_blender_g1600
.PHONY: g1600-hold-correlation
g1600-hold-correlation:
	python3 scripts/hold_correlation.py --odb $(G1600_FINAL)/6_final.odb --signoff $(G1600_HOLD_SIGNOFF) --pnr '$(PNR)' \
		--sdc $(G1600_SDC) --work $(G1600_DIR)/hold_correlation --threads 4
