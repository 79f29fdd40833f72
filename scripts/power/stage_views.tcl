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
# Leave out the tap and fill cells, which have no simulation model, as the flow's final netlist does
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(OUT_DIR)/stage.v
write_sdc $::env(OUT_DIR)/stage.sdc
puts "stage views written"
