# Release 1.4, the block that the chip tapes out at 1.41 GHz: the function of 1.1 (the 1.0 RTL with
# ECO 1) with the synthesis, prices and low-power settings of 1.2, the chain stitch and port cells of 1.3,
# and spare islands for a later fix in the metal layers alone

SPARE_DIR = build/spare
SPARE_VARIANT ?= spare
SPARE_RESULTS = $(FLOW_DIR)/results/asap7/occlusion_blender/$(SPARE_VARIANT)
SPARE_LOGS = $(FLOW_DIR)/logs/asap7/occlusion_blender/$(SPARE_VARIANT)
SPARE_THREADS ?= 8
# Environment of a trial in a variant of its own, beside the release's settings
SPARE_TRIAL_ENV ?=
SPARE_FLOW = env $(LP_PNR_ENV) $(SPARE_TRIAL_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/spare/config.mk \
	WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(SPARE_VARIANT) NUM_CORES=$(SPARE_THREADS) \
	-o $(SPARE_RESULTS)/1_2_yosys.v -o $(SPARE_RESULTS)/1_2_yosys.sdc
SPARE_SETTINGS = $(wildcard flow/spare/*.mk flow/spare/*.tcl flow/g1600/*.tcl) $(LP_SETTINGS)

.PHONY: spare spare-floorplan spare-place spare-cts spare-grt spare-route spare-gds

# Layout stages on the netlist of 1.2, which is the synthesis of the patched RTL at 709 ps with the
# settings of 1.2, made again when the netlist or any setting changes. Release 1.5 lays out its own
# netlist with the same settings in a variant of its own (SPARE_NETLIST_SOURCE).
SPARE_NETLIST_SOURCE ?= $(LP_SYNTH_DIR)/occlusion_blender.v
$(SPARE_RESULTS)/1_2_yosys.v: $(SPARE_NETLIST_SOURCE) $(SPARE_SETTINGS)
	mkdir -p $(SPARE_RESULTS)
	rm -f $(SPARE_RESULTS)/[1-6]_*
	cp $< $@

$(SPARE_RESULTS)/1_2_yosys.sdc: constraints/func.sdc
	mkdir -p $(SPARE_RESULTS)
	cp $< $@

spare-floorplan: $(SPARE_RESULTS)/1_2_yosys.v $(SPARE_RESULTS)/1_2_yosys.sdc
	$(SPARE_FLOW) floorplan
	DB_FILE=$(SPARE_RESULTS)/2_floorplan.odb DEF_FILE=$(SPARE_RESULTS)/2_floorplan.def $(PNR) flow/write_def.tcl

spare-place: spare-floorplan
	$(SPARE_FLOW) place
	DB_FILE=$(SPARE_RESULTS)/3_place.odb DEF_FILE=$(SPARE_RESULTS)/3_place.def $(PNR) flow/write_def.tcl
	$(MAKE) --no-print-directory spare-check-floorplan SPARE_PLACED_DEF=$(SPARE_RESULTS)/3_place.def

spare-cts: spare-place
	$(SPARE_FLOW) cts

# Global routing with its timing repair, to judge a change before detailed routing
spare-grt: spare-cts
	$(SPARE_FLOW) grt

spare-route: spare-cts
	$(SPARE_FLOW) route

spare-gds: spare-route
	$(SPARE_FLOW) finish

# The timing ECO stage of 1.0 on the routed block. On the first layout of 1.4 sign-off read FF hold up to
# 4.1 ps below the flow's at the ends within 20 ps of their limit, so the stage pads to 5 ps. The
# flow's own repair keeps the 4 ps of 1.2.
SPARE_ECO_HOLD_MARGIN = 5
SPARE_FINAL = $(FLOW_DIR)/results/asap7/occlusion_blender/$(SPARE_VARIANT)_eco
SPARE_FINAL_LOGS = $(FLOW_DIR)/logs/asap7/occlusion_blender/$(SPARE_VARIANT)_eco
SPARE_ECO_FLOW = env $(LP_PNR_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/spare/config.mk \
	WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=$(SPARE_VARIANT)_eco NUM_CORES=$(ECO_THREADS)

$(SPARE_FINAL)/6_1_fill.odb: $(SPARE_RESULTS)/6_final.odb flow/eco.tcl constraints/func.sdc
	$(SPARE_ECO_FLOW) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$< \
		ECO_HOLD_MARGIN=$(SPARE_ECO_HOLD_MARGIN) ECO_HOLD_ARGS=$(LP_ECO_HOLD_ARGS) ECO_HOOK=flow/lp/eco_hook.tcl \
		OPENROAD_CMD='$(PNR) -no_init -threads $(ECO_THREADS)'

$(SPARE_FINAL)/6_final.gds: $(SPARE_FINAL)/6_1_fill.odb
	cp $(SPARE_FINAL)/6_1_fill.sdc $(SPARE_FINAL)/6_final.sdc
	$(SPARE_ECO_FLOW) do-6_report do-gds elapsed

# The floorplan settings of 1.4 are those of 1.0, which flow/spare/config.mk includes through those of 1.2
SPARE_PLACED_DEF ?= $(SPARE_RESULTS)/3_place.def
.PHONY: spare-check-floorplan
spare-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(SPARE_RESULTS)/2_floorplan.def \
		--placed $(SPARE_PLACED_DEF)

# The final layout of release 1.4
spare: spare-gds
	$(MAKE) --no-print-directory $(SPARE_FINAL)/6_final.gds
	$(MAKE) --no-print-directory spare-check-floorplan SPARE_PLACED_DEF=$(SPARE_FINAL)/6_final.def

# Prove the netlist of 1.4 equal to the patched RTL, the final layout's unless SPARE_NETLIST names another.
# The spare cells drive nothing, so the proof holds them out of every cone.
SPARE_NETLIST ?= $(SPARE_FINAL)/6_final.odb
.PHONY: spare-equiv
spare-equiv: $(ECO1_DIR)/design.json $(LP_SYNTH_DIR)/occlusion_blender.v
	$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(ECO1_DIR)/design.json EQUIV_DIR=$(SPARE_DIR)/equiv \
		SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT) EQUIV_SYNTH_ARGS=$(LP_ACTIVITY) \
		EQUIV_SYNTH_NETLIST=$(LP_SYNTH_DIR)/occlusion_blender.v NETLIST=$(SPARE_NETLIST)

# Timing of the placement and the clock tree at the slow corner (setup) and the fast corner (hold), by
# endpoint, pipeline stage, port interface and path group, and the same on the final layout
SPARE_STUDY = $(SPARE_DIR)/study_$(SPARE_VARIANT)
SPARE_STUDY_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 STUDY_SDC=constraints/func.sdc \
	STUDY_SLOW_LIBS="$(call handoff_libs,ss)" STUDY_FAST_LIBS="$(call handoff_libs,ff)"
.PHONY: spare-study spare-study-final
spare-study:
	for stage in place cts; do \
		mkdir -p $(SPARE_STUDY)/$$stage; \
		database=$(SPARE_RESULTS)/3_place.odb; \
		if [ $$stage = cts ]; then database=$(SPARE_RESULTS)/4_cts.odb; fi; \
		env $(SPARE_STUDY_ENV) STUDY_ODB=$$database STUDY_STAGE=$$stage STUDY_OUT=$(SPARE_STUDY)/$$stage \
			$(PNR) -threads 4 scripts/timing_study.tcl > $(SPARE_STUDY)/$$stage/timing.log 2>&1 \
			|| { tail -20 $(SPARE_STUDY)/$$stage/timing.log; exit 1; }; \
		python3 scripts/timing_study.py $(SPARE_STUDY)/$$stage > $(SPARE_STUDY)/$$stage/tables.txt || exit 1; \
		echo "spare-study: $$stage tables in $(SPARE_STUDY)/$$stage/tables.txt"; \
	done

spare-study-final:
	mkdir -p $(SPARE_STUDY)/final
	env $(SPARE_STUDY_ENV) STUDY_ODB=$(SPARE_FINAL)/6_final.odb STUDY_SPEF=$(SPARE_FINAL)/6_final.spef STUDY_STAGE=final \
		STUDY_OUT=$(SPARE_STUDY)/final $(PNR) -threads 4 scripts/timing_study.tcl > $(SPARE_STUDY)/final/timing.log 2>&1 \
		|| { tail -20 $(SPARE_STUDY)/final/timing.log; exit 1; }
	python3 scripts/timing_study.py $(SPARE_STUDY)/final > $(SPARE_STUDY)/final/tables.txt
	@echo "spare-study-final: tables in $(SPARE_STUDY)/final/tables.txt"

# Hand-off views of release 1.4 from its final layout
SPARE_HANDOFF = $(MAKE) --no-print-directory FINAL_DIR=$(SPARE_FINAL) HANDOFF_DIR=$(SPARE_DIR)/handoff
.PHONY: spare-handoff spare-views spare-views-check
spare-handoff: $(SPARE_FINAL)/6_final.gds
	$(SPARE_HANDOFF) handoff

spare-views: $(SPARE_FINAL)/6_final.gds
	$(SPARE_HANDOFF) views VIEWS_COMMITTED=views/spare

spare-views-check: $(SPARE_FINAL)/6_final.gds
	$(SPARE_HANDOFF) views-check

# Own checks on the layout of 1.4
SPARE_CHECKS_DIR = $(SPARE_DIR)/checks
.PHONY: spare-flow-check spare-check-static spare-port-check spare-spare-check spare-scan-check spare-power-check \
	spare-xcheck spare-dropin-check spare-checks
spare-flow-check:
	python3 scripts/check_flow.py --logs $(SPARE_LOGS) --stage finish
	python3 scripts/check_flow.py --logs $(SPARE_FINAL_LOGS) --stage eco

spare-check-static:
	python3 scripts/check_vt_share.py $(SPARE_FINAL)/6_final.def
	python3 scripts/check_instances.py $(SPARE_RESULTS)/3_place.def $(SPARE_FINAL)/6_final.def
	python3 scripts/clock_report.py --netlist $(SPARE_FINAL)/6_final.v --spef $(SPARE_FINAL)/6_final.spef \
		--sdc constraints/func.sdc --work $(SPARE_CHECKS_DIR)/static/clock

# Each input's first cell within 6.1 um of its pin and each scan output's driver within 8 um, as in 1.1
spare-port-check:
	python3 scripts/check_port_cells.py $(SPARE_FINAL)/6_final.def --chains $(SPARE_RESULTS)/scan_chains.txt

# The islands, their ties and open outputs, and their reach over the standard-cell area, placed and final
spare-spare-check:
	python3 scripts/check_spares.py $(SPARE_RESULTS)/3_place.def $(SPARE_FINAL)/6_final.def

# Island counts of the plan's grid over the floorplan of 1.4, with pruning and with other grid offsets
.PHONY: spare-grid-study
spare-grid-study:
	mkdir -p $(SPARE_DIR)
	python3 scripts/spare_grid_study.py $(SPARE_RESULTS)/2_floorplan.def $(SPARE_RESULTS)/3_place.def \
		> $(SPARE_DIR)/grid_study.txt || (cat $(SPARE_DIR)/grid_study.txt; exit 1)
	grep -v '^check_spares' $(SPARE_DIR)/grid_study.txt

spare-scan-check:
	python3 scripts/scan_shift.py --simulator '$(NETSIM)' --netlist $(SPARE_FINAL)/6_final.v \
		--chains $(SPARE_RESULTS)/scan_chains.txt --build $(SPARE_CHECKS_DIR)/scan

spare-power-check: $(ECO1_DIR)/design.json
	python3 scripts/idle_power.py --simulator '$(NETSIM)' --design $(ECO1_DIR)/design.json --netlist $(SPARE_FINAL)/6_final.v \
		--sdc $(SPARE_FINAL)/6_final.sdc --spef $(SPARE_FINAL)/6_final.spef --build $(SPARE_CHECKS_DIR)/power

spare-xcheck: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO1_SRC)/rtl XCHECK_DIR=$(SPARE_CHECKS_DIR)/xcheck \
		CHECKED_RESULTS=$(SPARE_FINAL)

# Drop-in: the abstract of 1.4 has the outline and every pin, supplies included, of that of 1.1
SPARE_DROPIN_LEF ?= views/spare/occlusion_blender.lef
spare-dropin-check:
	python3 scripts/check_dropin.py views/eco1/occlusion_blender.lef $(SPARE_DROPIN_LEF)

spare-checks:
	$(MAKE) --no-print-directory -k spare-check-floorplan SPARE_PLACED_DEF=$(SPARE_FINAL)/6_final.def
	$(MAKE) --no-print-directory -k spare-flow-check spare-spare-check spare-equiv spare-check-static spare-port-check \
		spare-scan-check spare-power-check spare-xcheck spare-views-check spare-dropin-check

# Hold buffers by path class on the final layout
.PHONY: spare-hold-buffers
spare-hold-buffers:
	LIB_FILES="$(call handoff_libs,ss)" DB_FILE=$(SPARE_FINAL)/6_final.odb SDC_FILE=$(SPARE_FINAL)/6_final.sdc \
		SPEF_FILE=$(SPARE_FINAL)/6_final.spef $(PNR) scripts/hold_buffers.tcl

# Layout picture of release 1.4
.PHONY: spare-picture
spare-picture: build/pictures/layout_spare.png

build/pictures/layout_spare.png: $(SPARE_FINAL)/6_final.def scripts/layout_picture.py
	mkdir -p build/pictures
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@

# Constraints and taps on the placed design of 1.4
.PHONY: spare-early
spare-early: $(ECO1_DIR)/design.json
	signoff run signoff/occlusion_blender_spare.toml --early $(SPARE_RESULTS)/3_place.def --out build/signoff/spare_early

# Correlation of the flow's hold with sign-off's on the final layout, at SS and FF, from the output folder
# of a sign-off run on it (SPARE_HOLD_SIGNOFF), which the ECO stage's hold margin is set from
SPARE_HOLD_SIGNOFF ?= build/signoff/occlusion_blender_spare
.PHONY: spare-hold-correlation
spare-hold-correlation:
	python3 scripts/hold_correlation.py --odb $(SPARE_FINAL)/6_final.odb --signoff $(SPARE_HOLD_SIGNOFF) --pnr '$(PNR)' \
		--sdc constraints/func.sdc --work $(SPARE_DIR)/hold_correlation --threads 4

# The part of CI for release 1.4: its flow, the flow gate, the spare check, the port cells, the early
# sign-off, the proof and the drop-in check
.PHONY: spare-ci
spare-ci:
	$(MAKE) --no-print-directory spare
	$(MAKE) --no-print-directory spare-ci-checks

# The checks of that part, once the layout of 1.4 and that of 1.1, which its early sign-off compares, are built
.PHONY: spare-ci-checks
spare-ci-checks:
	$(MAKE) --no-print-directory spare-early
	$(MAKE) --no-print-directory spare-flow-check
	$(MAKE) --no-print-directory spare-spare-check
	$(MAKE) --no-print-directory spare-port-check
	$(MAKE) --no-print-directory spare-equiv
	$(MAKE) --no-print-directory spare-dropin-check

# Origin of the hold cells of 1.4 against 1.2: the repair that added each, the tree branch that clocks its
# end and the skew there, from the final layouts, the layouts before the ECO stage and the trees' databases
SPARE_ORIGIN_DIR = $(SPARE_DIR)/hold_origin
.PHONY: spare-hold-origin
spare-hold-origin:
	mkdir -p $(SPARE_ORIGIN_DIR)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 python3 scripts/hold_cell_origin.py --pnr '$(PNR) -threads 4' \
		--work $(SPARE_ORIGIN_DIR) --layout L1 $(LP_RESULTS) $(LP_FINAL) --layout K5 $(SPARE_RESULTS) $(SPARE_FINAL) \
		> $(SPARE_ORIGIN_DIR)/tables.txt || { tail -5 $(SPARE_ORIGIN_DIR)/tables.txt; exit 1; }
	grep -v '^hold_cell_origin: [LK][0-9]:' $(SPARE_ORIGIN_DIR)/tables.txt
