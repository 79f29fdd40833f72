# The block as a macro in an empty top

set_thread_count 4
source [file join [file dirname [info script]] ports.tcl]

# Read the views that integration reads
read_lef $::env(TECH_LEF)
read_lef $::env(MACRO_LEF)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_liberty $::env(MODEL_FILE)
read_verilog $::env(VERILOG_FILE)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

set out [open $::env(OUT_FILE) w]
write_port_paths $out context
close $out
