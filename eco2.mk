# ECO 2: the stripe-done flag in STATUS, made in the metal layers of the routed 1.4 block (release 1.4.1)

ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = eco/eco2_rtl.patch eco/eco2_model.patch eco/eco2_bench.patch eco/eco2_cases.patch
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_RESULTS = $(FLOW_DIR)/results/asap7/occlusion_blender/eco2

.PHONY: eco2-src eco2-cases-check eco2-bench

# Patched copy of the sources of 1.1, and its design description
eco2-src: $(ECO2_DIR)/design.json

$(ECO2_DIR)/design.json: $(ECO1_DIR)/design.json $(wildcard $(ECO2_PATCHES)) scripts/eco1_design.py
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(addprefix $(ECO1_SRC)/,$(ECO1_TREE)) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do \
		if [ ! -f $$patch ]; then echo "eco2: $$patch is missing"; exit 1; fi; \
		echo "eco2: applying $$patch"; \
		patch -d $(ECO2_SRC) -p1 -s -F 0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco1_design.py --src $(ECO2_SRC) --out $@

# Cases made again by the patched model, against the patched copy
eco2-cases-check: $(ECO2_DIR)/design.json
	rm -rf $(ECO2_DIR)/cases_check
	mkdir -p $(ECO2_DIR)/cases_check
	cp -r $(ECO2_SRC)/model $(ECO2_DIR)/cases_check/
	cd $(ECO2_DIR)/cases_check && python3 model/test_model.py && python3 model/make_cases.py
	diff -r $(ECO2_SRC)/tests/cases $(ECO2_DIR)/cases_check/tests/cases \
		&& echo "eco2-cases-check: the patched model writes the patched cases"

# Bench, mutants and coverage of the patched RTL
ECO2_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
eco2-bench: $(ECO2_DIR)/design.json
	signoff run signoff/occlusion_blender_eco2.toml --only $(ECO2_FUNCTION_CHECKS) --out build/signoff/eco2_function

# Synthesis of the patched RTL with the synthesis of 1.2, which the equivalence checks compare with
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
.PHONY: eco2-synth
eco2-synth: $(ECO2_SYNTH_DIR)/occlusion_blender.v

$(ECO2_SYNTH_DIR)/occlusion_blender.v: $(ECO2_DIR)/design.json $(LP_ACTIVITY) constraints/func.sdc $(LP_SYNTH_SCRIPT)
	mkdir -p $(ECO2_SYNTH_DIR)
	$(SYNTH) $(LP_SYNTH_SCRIPT) $(ECO2_SYNTH_DIR) $(LANES) $(LP_ACTIVITY) $(ECO2_RTL) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1)

# Prove the netlist of 1.4.1 equal to the patched RTL, the final layout's unless ECO2_NETLIST names another.
# The unused spares drive nothing, so the proof holds them out of every cone. The proof's copy gives the used
# spare flops the names that the synthesis gives their registers, which the checker takes as a guess of the
# pairing and proves; without them its search found no pairing within 600 s.
ECO2_NETLIST ?= $(ECO2_RESULTS)/6_final.odb
ECO2_REGISTER_NAMES ?= $(ECO2_RESULTS)/eco2_registers.txt
.PHONY: eco2-equiv
eco2-equiv: $(ECO2_DIR)/design.json $(ECO2_SYNTH_DIR)/occlusion_blender.v
	$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(ECO2_DIR)/design.json EQUIV_DIR=$(ECO2_DIR)/equiv \
		SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT) EQUIV_SYNTH_ARGS=$(LP_ACTIVITY) \
		EQUIV_SYNTH_NETLIST=$(ECO2_SYNTH_DIR)/occlusion_blender.v NETLIST=$(ECO2_NETLIST) \
		EQUIV_REGISTER_NAMES=$(ECO2_REGISTER_NAMES)

# Connections of the fix on the routed database of 1.4: the spares used, their map, the new hops and the
# changed nets, with those nets' wires taken off for the routing that follows
ECO2_CONNECT_DIR = $(ECO2_DIR)/connect
.PHONY: eco2-connect
eco2-connect: $(ECO2_CONNECT_DIR)/eco2_connected.def

$(ECO2_CONNECT_DIR)/eco2_connected.def: $(SPARE_FINAL)/6_final.odb $(SPARE_RESULTS)/scan_chains.txt flow/eco2/connect.tcl
	mkdir -p $(ECO2_CONNECT_DIR)
	ECO_SOURCE=$(SPARE_FINAL)/6_final.odb ECO2_RESULTS=$(ECO2_CONNECT_DIR) ECO2_CHAINS=$(SPARE_RESULTS)/scan_chains.txt \
		$(PNR) flow/eco2/connect.tcl > $(ECO2_CONNECT_DIR)/connect.log 2>&1 || { tail -20 $(ECO2_CONNECT_DIR)/connect.log; exit 1; }
	grep '^eco2:' $(ECO2_CONNECT_DIR)/connect.log

# Route the changed nets in a scratch session from the patched DEF, with every other net held as special
# wiring, and splice their wiring into the patched DEF, so that no other net's wires move
ECO2_ROUTE_DIR = $(ECO2_DIR)/route
ECO2_ROUTE_THREADS = 8
.PHONY: eco2-route
eco2-route: $(ECO2_ROUTE_DIR)/eco2_routed.def

$(ECO2_ROUTE_DIR)/eco2_routed.def: $(ECO2_CONNECT_DIR)/eco2_connected.def flow/eco2/route_scratch.tcl scripts/eco_route_splice.py
	rm -rf $(ECO2_ROUTE_DIR)
	mkdir -p $(ECO2_ROUTE_DIR)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/spare/config.mk WORK_HOME=$(abspath $(ECO2_ROUTE_DIR))/flow \
		FLOW_VARIANT=eco2_route NUM_CORES=$(ECO2_ROUTE_THREADS) run RUN_SCRIPT=flow/eco2/route_scratch.tcl RUN_LOG_NAME_STEM=eco2_route \
		OPENROAD_CMD='$(PNR) -no_init -threads $(ECO2_ROUTE_THREADS)' ECO_ROUTE_DEF=$(abspath $<) \
		ECO_ROUTE_NETS=$(abspath $(ECO2_CONNECT_DIR))/eco2_nets.txt ECO_ROUTE_OUT=$(abspath $(ECO2_ROUTE_DIR))/scratch/routed.def \
		> $(ECO2_ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ECO2_ROUTE_DIR)/route.log; exit 1; }
	grep '^eco_route:' $(ECO2_ROUTE_DIR)/route.log
	python3 scripts/eco_route_splice.py --patched $< --routed $(ECO2_ROUTE_DIR)/scratch/routed.def \
		--nets $(ECO2_CONNECT_DIR)/eco2_nets.txt --summary $(ECO2_ROUTE_DIR)/scratch/route_summary.txt \
		--tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --original $(SPARE_FINAL)/6_final.def \
		--out $(ECO2_ROUTE_DIR)/spliced.def --report $(ECO2_ROUTE_DIR)/splice.txt
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/spare/config.mk WORK_HOME=$(abspath $(ECO2_ROUTE_DIR))/flow \
		FLOW_VARIANT=eco2_route NUM_CORES=$(ECO2_ROUTE_THREADS) run RUN_SCRIPT=flow/eco2/route_check.tcl RUN_LOG_NAME_STEM=eco2_route_check \
		OPENROAD_CMD='$(PNR) -no_init -threads $(ECO2_ROUTE_THREADS)' ECO_ROUTE_CHECK_DEF=$(abspath $(ECO2_ROUTE_DIR))/spliced.def \
		ECO_ROUTE_NETS=$(abspath $(ECO2_CONNECT_DIR))/eco2_nets.txt ECO_ROUTE_CHECK_DIR=$(abspath $(ECO2_ROUTE_DIR))/check \
		> $(ECO2_ROUTE_DIR)/check.log 2>&1 || { tail -20 $(ECO2_ROUTE_DIR)/check.log; exit 1; }
	grep '^eco_route' $(ECO2_ROUTE_DIR)/check.log
	mv $(ECO2_ROUTE_DIR)/spliced.def $@

# Database of 1.4.1 from the routed DEF, with the dont_touch marks of the connected database and the
# constraints of 1.4, then the final report and the GDS in the results variant eco2
ECO2_LOGS = $(FLOW_DIR)/logs/asap7/occlusion_blender/eco2
ECO2_FLOW = env $(LP_PNR_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/spare/config.mk \
	WORK_HOME=$(FLOW_DIR) FLOW_VARIANT=eco2 NUM_CORES=$(ECO_THREADS)
.PHONY: eco2
eco2: $(ECO2_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco2-check-floorplan ECO2_DEF=$(ECO2_RESULTS)/6_final.def

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_ROUTE_DIR)/eco2_routed.def flow/eco2/final.tcl $(SPARE_FINAL)/6_1_fill.sdc
	mkdir -p $(ECO2_RESULTS)
	rm -f $(ECO2_RESULTS)/6_*
	$(ECO2_FLOW) run RUN_SCRIPT=flow/eco2/final.tcl RUN_LOG_NAME_STEM=6_0_eco2 ECO2_FINAL_DEF=$(abspath $<) \
		ECO2_DONT_TOUCH=$(abspath $(ECO2_CONNECT_DIR))/eco2_dont_touch.txt \
		ECO2_ROUTE_SUMMARY=$(abspath $(ECO2_ROUTE_DIR))/check/check_summary.txt ECO2_SDC_SOURCE=$(abspath $(SPARE_FINAL))/6_1_fill.sdc \
		OPENROAD_CMD='$(PNR) -no_init -threads $(ECO_THREADS)'
	cp $(addprefix $(ECO2_CONNECT_DIR)/,eco2_spares.csv eco2_registers.txt scan_chains.txt eco2_hops.txt eco2_nets.txt) \
		$(ECO2_RESULTS)/

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_FLOW) do-6_report do-gds elapsed

# Own checks on the layout of 1.4.1: the floorplan and scan checks, with the used spares judged
# as functional cells, and the spare check against the ECO's own list
ECO2_DEF ?= $(ECO2_RESULTS)/6_final.def
ECO2_SPARE_LIST ?= $(ECO2_RESULTS)/eco2_spares.csv
.PHONY: eco2-check-floorplan eco2-spare-check
eco2-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(SPARE_RESULTS)/2_floorplan.def --placed $(ECO2_DEF)

eco2-spare-check:
	python3 scripts/check_spares.py $(ECO2_DEF) --used $(ECO2_SPARE_LIST)

# The part of CI for ECO 2: its cases, its bench, the fix on the layout of 1.4 to its GDS, the flow gate, the
# spare, port-cell and drop-in checks, and the proof against the patched RTL
.PHONY: eco2-ci
eco2-ci:
	$(MAKE) --no-print-directory eco2-cases-check
	$(MAKE) --no-print-directory eco2-bench ECO2_FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory eco2
	$(MAKE) --no-print-directory eco2-flow-check
	$(MAKE) --no-print-directory eco2-spare-check
	$(MAKE) --no-print-directory eco2-port-check
	$(MAKE) --no-print-directory eco2-dropin-check
	$(MAKE) --no-print-directory eco2-equiv

# Timing of the routed fix and of K5 with the same script, at SS and FF on every end, with the paths into
# and out of the used spare flops
ECO2_TIMING_DIR = $(ECO2_DIR)/timing
.PHONY: eco2-timing
eco2-timing:
	mkdir -p $(ECO2_TIMING_DIR)/K5 $(ECO2_TIMING_DIR)/eco2
	echo "instance,master,island,function,distance_um" > $(ECO2_TIMING_DIR)/K5/no_spares.csv
	for layout in K5 eco2; do \
		if [ $$layout = K5 ]; then def=$(SPARE_FINAL)/6_final.def; list=$(ECO2_TIMING_DIR)/K5/no_spares.csv; \
		else def=$(ECO2_DEF); list=$(ECO2_SPARE_LIST); fi; \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/spare/config.mk \
			WORK_HOME=$(abspath $(ECO2_TIMING_DIR))/flow FLOW_VARIANT=eco2_timing_$$layout NUM_CORES=4 run \
			RUN_SCRIPT=flow/eco2/timing.tcl RUN_LOG_NAME_STEM=timing OPENROAD_CMD='$(PNR) -no_init -threads 4' \
			ECO2_TIMING_DEF=$(abspath .)/$$def ECO2_TIMING_DIR=$(abspath $(ECO2_TIMING_DIR))/$$layout \
			ECO2_SPARE_LIST=$(abspath .)/$$list > $(ECO2_TIMING_DIR)/$$layout/timing.log 2>&1 \
			|| { tail -20 $(ECO2_TIMING_DIR)/$$layout/timing.log; exit 1; }; \
		echo "eco2-timing: $$layout"; grep '^eco2:' $(ECO2_TIMING_DIR)/$$layout/timing.log; \
	done
	for layout in K5 eco2; do \
		if [ $$layout = K5 ]; then def=$(SPARE_FINAL)/6_final.def; before=1; list=$(ECO2_TIMING_DIR)/K5/no_spares.csv; \
		else def=$(ECO2_DEF); before=0; list=$(ECO2_SPARE_LIST); fi; \
		mkdir -p $(ECO2_TIMING_DIR)/$${layout}_shift; \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/spare/config.mk \
			WORK_HOME=$(abspath $(ECO2_TIMING_DIR))/flow FLOW_VARIANT=eco2_timing_$${layout}_shift NUM_CORES=4 run \
			RUN_SCRIPT=flow/eco2/timing.tcl RUN_LOG_NAME_STEM=timing OPENROAD_CMD='$(PNR) -no_init -threads 4' \
			TIMING_SDC=constraints/shift.sdc ECO2_HOPS=$(abspath $(ECO2_RESULTS))/eco2_hops.txt ECO2_HOPS_BEFORE=$$before \
			ECO2_TIMING_DEF=$(abspath .)/$$def ECO2_TIMING_DIR=$(abspath $(ECO2_TIMING_DIR))/$${layout}_shift \
			ECO2_SPARE_LIST=$(abspath .)/$$list > $(ECO2_TIMING_DIR)/$${layout}_shift/timing.log 2>&1 \
			|| { tail -20 $(ECO2_TIMING_DIR)/$${layout}_shift/timing.log; exit 1; }; \
		echo "eco2-timing: $$layout in shift mode"; grep '^eco2:' $(ECO2_TIMING_DIR)/$${layout}_shift/timing.log; \
	done

# Hand-off views of release 1.4.1 from its final layout
ECO2_HANDOFF = $(MAKE) --no-print-directory FINAL_DIR=$(ECO2_RESULTS) HANDOFF_DIR=$(ECO2_DIR)/handoff
.PHONY: eco2-handoff eco2-views eco2-views-check
eco2-handoff: $(ECO2_RESULTS)/6_final.gds
	$(ECO2_HANDOFF) handoff

eco2-views: $(ECO2_RESULTS)/6_final.gds
	$(ECO2_HANDOFF) views VIEWS_COMMITTED=views/eco2

eco2-views-check: $(ECO2_RESULTS)/6_final.gds
	$(ECO2_HANDOFF) views-check

# Own checks on the layout of 1.4.1, with the used spares judged as functional cells
ECO2_CHECKS_DIR = $(ECO2_DIR)/checks
.PHONY: eco2-flow-check eco2-check-static eco2-port-check eco2-scan-check eco2-power-check eco2-xcheck \
	eco2-dropin-check eco2-checks
eco2-flow-check:
	python3 scripts/check_flow.py --logs $(ECO2_LOGS) --stage eco2

eco2-check-static:
	python3 scripts/check_vt_share.py $(ECO2_RESULTS)/6_final.def
	python3 scripts/check_instances.py $(SPARE_RESULTS)/3_place.def $(ECO2_RESULTS)/6_final.def
	python3 scripts/clock_report.py --netlist $(ECO2_RESULTS)/6_final.v --spef $(ECO2_RESULTS)/6_final.spef \
		--sdc constraints/func.sdc --work $(ECO2_CHECKS_DIR)/static/clock

eco2-port-check:
	python3 scripts/check_port_cells.py $(ECO2_RESULTS)/6_final.def --chains $(ECO2_RESULTS)/scan_chains.txt

eco2-scan-check:
	python3 scripts/scan_shift.py --simulator '$(NETSIM)' --netlist $(ECO2_RESULTS)/6_final.v \
		--chains $(ECO2_RESULTS)/scan_chains.txt --build $(ECO2_CHECKS_DIR)/scan

eco2-power-check: $(ECO2_DIR)/design.json
	python3 scripts/idle_power.py --simulator '$(NETSIM)' --design $(ECO2_DIR)/design.json --netlist $(ECO2_RESULTS)/6_final.v \
		--sdc $(ECO2_RESULTS)/6_final.sdc --spef $(ECO2_RESULTS)/6_final.spef --build $(ECO2_CHECKS_DIR)/power

eco2-xcheck: $(ECO2_DIR)/design.json
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(ECO2_SRC)/rtl XCHECK_DIR=$(ECO2_CHECKS_DIR)/xcheck \
		CHECKED_RESULTS=$(ECO2_RESULTS)

# Drop-in: the abstract of 1.4.1 has the outline and every pin, supplies included, of that of 1.4
ECO2_DROPIN_LEF ?= views/eco2/occlusion_blender.lef
eco2-dropin-check:
	python3 scripts/check_dropin.py views/spare/occlusion_blender.lef $(ECO2_DROPIN_LEF)

eco2-checks:
	$(MAKE) --no-print-directory -k eco2-check-floorplan eco2-flow-check eco2-spare-check eco2-equiv eco2-check-static \
		eco2-port-check eco2-scan-check eco2-power-check eco2-xcheck eco2-views-check eco2-dropin-check

# Layout picture of release 1.4.1, with the used spares and the wires of the changed nets in magenta
.PHONY: eco2-picture
eco2-picture: build/pictures/layout_eco2.png

build/pictures/layout_eco2.png: $(ECO2_RESULTS)/6_final.def scripts/layout_picture.py
	mkdir -p build/pictures
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd out=$@ -rd used=$(ECO2_RESULTS)/eco2_spares.csv \
		-rd nets=$(ECO2_CONNECT_DIR)/eco2_nets.txt
