# Speed-grade study: the function of 1.1 at 625 ps (1.6 GHz), through the clock tree. Nothing of it is
# signed off, and no release reads it.

G1600_DIR = build/g1600
G1600_SYNTH_DIR = $(G1600_DIR)/synth
G1600_SDC = constraints/g1600/func.sdc
G1600_VARIANT = g1600
G1600_RESULTS = $(FLOW_DIR)/results/asap7/occlusion_blender/$(G1600_VARIANT)
G1600_LOGS = $(FLOW_DIR)/logs/asap7/occlusion_blender/$(G1600_VARIANT)
G1600_THREADS ?= 8
G1600_FLOW = env $(LP_PNR_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/g1600/config.mk \
	WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(G1600_VARIANT) NUM_CORES=$(G1600_THREADS) \
	-o $(G1600_RESULTS)/1_2_yosys.v -o $(G1600_RESULTS)/1_2_yosys.sdc
G1600_SETTINGS = $(wildcard flow/g1600/*.mk) $(LP_SETTINGS) $(G1600_SDC)

.PHONY: g1600-synth g1600-floorplan g1600-place g1600-cts g1600-grt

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

g1600-place: g1600-floorplan
	$(G1600_FLOW) place
	DB_FILE=$(G1600_RESULTS)/3_place.odb DEF_FILE=$(G1600_RESULTS)/3_place.def $(PNR) flow/write_def.tcl

g1600-cts: g1600-place
	$(G1600_FLOW) cts

# Global routing with its timing repair, to read how far the tree's slack carries
g1600-grt: g1600-cts
	$(G1600_FLOW) grt

# Timing of the study's placement and clock tree at the slow corner (setup) and the fast corner (hold),
# by endpoint, pipeline stage, port interface and path group (scripts/timing_study.*)
G1600_STUDY = $(G1600_DIR)/study_$(G1600_VARIANT)
G1600_STUDY_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STUDY_SDC=$(G1600_SDC) \
	STUDY_SLOW_LIBS="$(call handoff_libs,ss)" STUDY_FAST_LIBS="$(call handoff_libs,ff)"
.PHONY: g1600-study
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

# Trial of the layout's own timing levers on the same netlist, in a variant of its own
# (G1600_TRIAL_PRICES in tools/tools.mk)
.PHONY: g1600-trial
g1600-trial:
	LP_PRICES='$(G1600_TRIAL_PRICES)' $(MAKE) --no-print-directory g1600-grt g1600-study G1600_VARIANT=g1600t

# The trial's four price changes apart, each run with one of them back at its value of 1.2, through the
# clock tree with its timing and power (variants g1600a_spend, g1600a_power, g1600a_copies, g1600a_effort)
G1600_APART = spend power copies effort
.PHONY: g1600-apart $(addprefix g1600-apart-,$(G1600_APART))
g1600-apart: $(addprefix g1600-apart-,$(G1600_APART))

$(addprefix g1600-apart-,$(G1600_APART)): g1600-apart-%:
	LP_PRICES='$(G1600_APART_PRICES_$*)' $(MAKE) --no-print-directory g1600-cts G1600_VARIANT=g1600a_$*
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
