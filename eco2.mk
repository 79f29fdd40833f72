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
# The unused spares drive nothing, so the proof holds them out of every cone.
ECO2_NETLIST ?= $(ECO2_RESULTS)/6_final.odb
.PHONY: eco2-equiv
eco2-equiv: $(ECO2_DIR)/design.json $(ECO2_SYNTH_DIR)/occlusion_blender.v
	$(MAKE) --no-print-directory equiv EQUIV_DESIGN=$(ECO2_DIR)/design.json EQUIV_DIR=$(ECO2_DIR)/equiv \
		SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT) EQUIV_SYNTH_ARGS=$(LP_ACTIVITY) \
		EQUIV_SYNTH_NETLIST=$(ECO2_SYNTH_DIR)/occlusion_blender.v NETLIST=$(ECO2_NETLIST)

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

# Own checks on the connected and routed layout: the floorplan and scan checks, with the used spares judged
# as functional cells, and the spare check against the ECO's own list
ECO2_DEF ?= $(ECO2_ROUTE_DIR)/eco2_routed.def
ECO2_SPARE_LIST ?= $(ECO2_CONNECT_DIR)/eco2_spares.csv
.PHONY: eco2-check-floorplan eco2-spare-check
eco2-check-floorplan:
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(SPARE_RESULTS)/2_floorplan.def --placed $(ECO2_DEF)

eco2-spare-check:
	python3 scripts/check_spares.py $(ECO2_DEF) --used $(ECO2_SPARE_LIST)

# The part of CI for ECO 2 so far: its cases, its bench, the connections and routing on the layout of 1.4,
# and the own checks on the result
.PHONY: eco2-ci
eco2-ci:
	$(MAKE) --no-print-directory eco2-cases-check
	$(MAKE) --no-print-directory eco2-bench ECO2_FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory eco2-route
	$(MAKE) --no-print-directory eco2-check-floorplan
	$(MAKE) --no-print-directory eco2-spare-check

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
