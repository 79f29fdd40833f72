# Netlist, constraints and estimated parasitics of a layout stage

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Time the stage as the flow does after the tree, with the port budgets from its clock arrivals
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the views that the power check reads
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/stage.spef
write_verilog $::env(OUT_DIR)/stage.v
write_sdc $::env(OUT_DIR)/stage.sdc
puts "stage views written"
