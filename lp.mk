# Release 1.2: the function of 1.1 (the 1.0 RTL with ECO 1), implemented again from synthesis for lower
# standard-cell power, with the ports, pins and outline of 1.1

LP_DIR = build/lp
LP_SYNTH_DIR = $(LP_DIR)/synth
LP_ACTIVITY = $(LP_DIR)/activity/ports.vcd
# LP_VARIANT and LP_FLOW_ARGS let a trial run beside the release's own variant
LP_VARIANT ?= lp
LP_FLOW_ARGS ?=
LP_RESULTS = $(FLOW_DIR)/results/asap7/occlusion_blender/$(LP_VARIANT)
LP_LOGS = $(FLOW_DIR)/logs/asap7/occlusion_blender/$(LP_VARIANT)
LP_FINAL = $(FLOW_DIR)/results/asap7/occlusion_blender/$(LP_VARIANT)_eco
LP_FINAL_LOGS = $(FLOW_DIR)/logs/asap7/occlusion_blender/$(LP_VARIANT)_eco
LP_FLOW = env $(LP_PNR_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lp/config.mk WORK_HOME=$(FLOW_DIR) \
	FLOW_VARIANT=$(LP_VARIANT) $(LP_FLOW_ARGS) -o $(LP_RESULTS)/1_2_yosys.v -o $(LP_RESULTS)/1_2_yosys.sdc
LP_ECO_FLOW = env $(LP_PNR_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/lp/config.mk WORK_HOME=$(FLOW_DIR) \
	FLOW_VARIANT=$(LP_VARIANT)_eco $(LP_FLOW_ARGS) NUM_CORES=$(ECO_THREADS)
LP_SETTINGS = $(wildcard flow/lp/*.mk flow/lp/*.tcl) $(FLOW_SETTINGS)

# Hold margin of the timing ECO stage at both corners, in ps (runs/lp.rst); 1.0 keeps 14
LP_ECO_HOLD_MARGIN = 4

.PHONY: lp lp-activity lp-synth lp-floorplan lp-place lp-cts lp-route lp-gds

# Port activity of the workload on the patched RTL, which synthesis weighs power by
lp-activity: $(LP_ACTIVITY)

$(LP_ACTIVITY): $(ECO1_DIR)/design.json scripts/port_activity.py scripts/power/port_tb.sv
	python3 scripts/port_activity.py --design $(ECO1_DIR)/design.json --simulator '$(NETSIM)' \
		--models $(wildcard $(ECO1_SRC)/tb/models/*.v) --out $@

# Synthesis of the patched RTL for power
lp-synth: $(LP_SYNTH_DIR)/occlusion_blender.v

$(LP_SYNTH_DIR)/occlusion_blender.v: $(ECO1_DIR)/design.json $(LP_ACTIVITY) constraints/func.sdc $(LP_SYNTH_SCRIPT)
	mkdir -p $(LP_SYNTH_DIR)
	$(SYNTH) $(LP_SYNTH_SCRIPT) $(LP_SYNTH_DIR) $(LANES) $(LP_ACTIVITY) $(ECO1_RTL) > $(LP_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(LP_SYNTH_DIR)/synth.log; exit 1)
	@awk '/_ASAP7_75t_/ { cells += $$1; if ($$3 ~ /_SL$$/) slvt += $$1 } END { printf "lp-synth: %d cells, %.1f%% SLVT\n", cells, 100 * slvt / cells }' $(LP_SYNTH_DIR)/cells.rpt

# Layout stages of release 1.2, made again when the netlist or any setting changes
$(LP_RESULTS)/1_2_yosys.v: $(LP_SYNTH_DIR)/occlusion_blender.v $(LP_SETTINGS)
	mkdir -p $(LP_RESULTS)
	rm -f $(LP_RESULTS)/[1-6]_*
	cp $< $@

$(LP_RESULTS)/1_2_yosys.sdc: constraints/func.sdc
	mkdir -p $(LP_RESULTS)
	cp $< $@

lp-floorplan: $(LP_RESULTS)/1_2_yosys.v $(LP_RESULTS)/1_2_yosys.sdc
	$(LP_FLOW) floorplan
	DB_FILE=$(LP_RESULTS)/2_floorplan.odb DEF_FILE=$(LP_RESULTS)/2_floorplan.def $(PNR) flow/write_def.tcl

lp-place: lp-floorplan
	$(LP_FLOW) place
	DB_FILE=$(LP_RESULTS)/3_place.odb DEF_FILE=$(LP_RESULTS)/3_place.def $(PNR) flow/write_def.tcl
	$(MAKE) --no-print-directory lp-check-floorplan LP_PLACED_DEF=$(LP_RESULTS)/3_place.def

lp-cts: lp-place
	$(LP_FLOW) cts

lp-route: lp-cts
	$(LP_FLOW) route

lp-gds: lp-route
	$(LP_FLOW) finish

# The timing ECO stage of 1.0 on the routed block, with the hold margin of 1.2
$(LP_FINAL)/6_1_fill.odb: $(LP_RESULTS)/6_final.odb flow/eco.tcl constraints/func.sdc
	$(LP_ECO_FLOW) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$< \
		ECO_HOLD_MARGIN=$(LP_ECO_HOLD_MARGIN) ECO_HOLD_ARGS=$(LP_ECO_HOLD_ARGS) ECO_HOOK=flow/lp/eco_hook.tcl OPENROAD_CMD='$(PNR) -no_init -threads $(ECO_THREADS)'

$(LP_FINAL)/6_final.gds: $(LP_FINAL)/6_1_fill.odb
	cp $(LP_FINAL)/6_1_fill.sdc $(LP_FINAL)/6_final.sdc
	$(LP_ECO_FLOW) do-6_report do-gds elapsed

# The final layout of release 1.2
lp: lp-gds
	$(MAKE) --no-print-directory $(LP_FINAL)/6_final.gds
	$(MAKE) --no-print-directory lp-check-floorplan LP_PLACED_DEF=$(LP_FINAL)/6_final.def

# The floorplan settings of 1.2 are those of 1.0, which flow/lp/config.mk includes unchanged
LP_PLACED_DEF ?= $(LP_RESULTS)/3_place.def
.PHONY: lp-check-floorplan
lp-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(LP_RESULTS)/2_floorplan.def \
		--placed $(LP_PLACED_DEF)

# Prove the netlist of 1.2 equal to the patched RTL, the final layout's unless LP_NETLIST names another
LP_NETLIST ?= $(LP_FINAL)/6_final.odb
.PHONY: lp-equiv
lp-equiv: $(ECO1_DIR)/design.json $(LP_SYNTH_DIR)/occlusion_blender.v
	$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(ECO1_DIR)/design.json EQUIV_DIR=$(LP_DIR)/equiv \
		SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT) EQUIV_SYNTH_ARGS=$(LP_ACTIVITY) \
		EQUIV_SYNTH_NETLIST=$(LP_SYNTH_DIR)/occlusion_blender.v NETLIST=$(LP_NETLIST)

# Hand-off views of release 1.2 from its final layout
LP_HANDOFF = $(MAKE) --no-print-directory FINAL_DIR=$(LP_FINAL) HANDOFF_DIR=$(LP_DIR)/handoff
.PHONY: lp-handoff lp-views lp-views-check
lp-handoff: $(LP_FINAL)/6_final.gds
	$(LP_HANDOFF) handoff

lp-views: $(LP_FINAL)/6_final.gds
	$(LP_HANDOFF) views VIEWS_COMMITTED=views/lp

lp-views-check: $(LP_FINAL)/6_final.gds
	$(LP_HANDOFF) views-check

# Own checks on the layout of 1.2
LP_CHECKS_DIR = $(LP_DIR)/checks
.PHONY: lp-flow-check lp-check-static lp-scan-check lp-power-check lp-xcheck lp-hold-buffers lp-checks
lp-flow-check:
	python3 scripts/check_flow.py --logs $(LP_LOGS) --stage finish
	python3 scripts/check_flow.py --logs $(LP_FINAL_LOGS) --stage eco

lp-check-static:
	python3 scripts/check_vt_share.py $(LP_FINAL)/6_final.def
	python3 scripts/check_instances.py $(LP_RESULTS)/3_place.def $(LP_FINAL)/6_final.def
	python3 scripts/clock_report.py --netlist $(LP_FINAL)/6_final.v --spef $(LP_FINAL)/6_final.spef \
		--sdc constraints/func.sdc --work $(LP_CHECKS_DIR)/static/clock

lp-scan-check:
	python3 scripts/scan_shift.py --simulator '$(NETSIM)' --netlist $(LP_FINAL)/6_final.v \
		--chains $(LP_RESULTS)/scan_chains.txt --build $(LP_CHECKS_DIR)/scan

lp-power-check: $(ECO1_DIR)/design.json
	python3 scripts/idle_power.py --simulator '$(NETSIM)' --design $(ECO1_DIR)/design.json --netlist $(LP_FINAL)/6_final.v \
		--sdc $(LP_FINAL)/6_final.sdc --spef $(LP_FINAL)/6_final.spef --build $(LP_CHECKS_DIR)/power

lp-xcheck: $(ECO1_DIR)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO1_SRC)/rtl XCHECK_DIR=$(LP_CHECKS_DIR)/xcheck \
		CHECKED_RESULTS=$(LP_FINAL)

# Hold buffers by path class on the final layout
lp-hold-buffers:
	LIB_FILES="$(call handoff_libs,ss)" DB_FILE=$(LP_FINAL)/6_final.odb SDC_FILE=$(LP_FINAL)/6_final.sdc \
		SPEF_FILE=$(LP_FINAL)/6_final.spef $(PNR) scripts/hold_buffers.tcl

# Drop-in: the abstract of 1.2 has the outline and every pin, supplies included, of that of 1.1. The
# committed abstract is checked, which the sign-off run holds equal to the one built from the layout.
LP_DROPIN_LEF ?= views/lp/occlusion_blender.lef
.PHONY: lp-dropin-check
lp-dropin-check:
	python3 scripts/check_dropin.py views/eco1/occlusion_blender.lef $(LP_DROPIN_LEF)

lp-checks:
	$(MAKE) --no-print-directory -k lp-check-floorplan LP_PLACED_DEF=$(LP_FINAL)/6_final.def
	$(MAKE) --no-print-directory -k lp-flow-check lp-equiv lp-check-static lp-scan-check lp-power-check lp-xcheck \
		lp-views-check lp-dropin-check

# Layout picture of release 1.2
.PHONY: lp-picture
lp-picture: build/pictures/layout_lp.png

build/pictures/layout_lp.png: $(LP_FINAL)/6_final.def scripts/layout_picture.py
	mkdir -p build/pictures
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@

# Standard-cell power of a layout stage of 1.2 (LP_STAGE, from 4_1_cts on), from the workload run on its
# netlist with parasitics estimated from the placement, to judge a change before routing
LP_STAGE ?= 4_1_cts
LP_STAGE_DIR = $(LP_CHECKS_DIR)/stage_$(LP_STAGE)
.PHONY: lp-stage-power
lp-stage-power: $(ECO1_DIR)/design.json
	mkdir -p $(LP_STAGE_DIR)
	env LIB_FILES="$(call handoff_libs,ss)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DB_FILE=$(LP_RESULTS)/$(LP_STAGE).odb \
		SDC_FILE=constraints/func.sdc OUT_DIR=$(LP_STAGE_DIR) $(PNR) scripts/power/stage_views.tcl > $(LP_STAGE_DIR)/views.log 2>&1 \
		|| (tail -5 $(LP_STAGE_DIR)/views.log; exit 1)
	python3 scripts/idle_power.py --simulator '$(NETSIM)' --design $(ECO1_DIR)/design.json --netlist $(LP_STAGE_DIR)/stage.v \
		--sdc $(LP_STAGE_DIR)/stage.sdc --spef $(LP_STAGE_DIR)/stage.spef --build $(LP_STAGE_DIR)/power

# The part of CI for release 1.2: its flow, the flow gate, the proof and the drop-in check
.PHONY: lp-ci
lp-ci:
	$(MAKE) --no-print-directory lp
	$(MAKE) --no-print-directory lp-flow-check
	$(MAKE) --no-print-directory lp-equiv
	$(MAKE) --no-print-directory lp-dropin-check
