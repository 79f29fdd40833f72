# Timing model at one corner

set_thread_count 4

# Load this corner alone, with its own parasitics
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)

# Time the built clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model -library_name occlusion_blender -cell_name occlusion_blender $::env(LIB_FILE)
