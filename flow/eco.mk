# Timing ECO stage

ifeq ($(FLOW_RESULTS),)
$(error flow/eco.mk must be included after FLOW_DIR, FLOW_RESULTS and FLOW are set)
endif

ECO_THREADS = 6
FINAL_RESULTS = $(FLOW_DIR)/results/asap7/occlusion_blender/eco
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS)

.PHONY: eco
eco: $(FINAL_RESULTS)/6_final.gds

# Repair the routed base variant and route the changes. The flow's run target gives the script the
# platform's settings, such as the corners' libraries, the extraction rules and the fillers.
$(FINAL_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb flow/eco.tcl constraints/func.sdc
	$(ECO_FLOW) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$< \
		OPENROAD_CMD='$(PNR) -no_init -threads $(ECO_THREADS)'

# Write the final database, DEF, netlist, SPEF and GDS with the flow's own final stages. The flow would
# copy 6_final.sdc from 5_route.sdc, which this variant lacks.
$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/6_1_fill.odb
	cp $(FINAL_RESULTS)/6_1_fill.sdc $(FINAL_RESULTS)/6_final.sdc
	$(ECO_FLOW) do-6_report do-gds elapsed

