# Flat timing of the block for the view checks

set_thread_count 4
source [file join [file dirname [info script]] ports.tcl]

# Load one corner with the hand-off parasitics
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set out [open $::env(OUT_FILE) w]

# Record the reference registers of the port budgets and their clock arrivals
write_sdc -digits 4 $::env(OUT_FILE).sdc
set references {}
set input_clocks {}
set sdc [open $::env(OUT_FILE).sdc]
while {[gets $sdc line] >= 0} {
  if {[regexp {\-reference_pin \[get_pins \{(.+?)\}\]} $line -> pin]} {
    lappend references $pin
  }
  if {[regexp {^set_input_delay .* -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
    dict set input_clocks $port $clock
  }
}
close $sdc
foreach pin [lsort -unique $references] {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  puts $out "### arrival $pin"
  puts $out $text
}

# Time the ports as the models were characterized where they are compared: from a ramp at each pin
# rather than from a driving cell. A zero delay on every port keeps the times small, so that the
# report's four significant digits resolve 0.1 ps.
if {$::env(MODEL_CONDITION)} {
  dict for {port clock} $input_clocks {
    set_input_delay 0 -clock $clock [get_ports $port]
    set_input_transition $::env(INPUT_SLEW) [get_ports $port]
  }
}
write_port_paths $out derated

# Time the delay arcs once more without derates, since the model's delays are nominal
if {$::env(MODEL_CONDITION)} {
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
    set_timing_derate $side -cell_delay 1.0 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
  }
  write_port_paths $out nominal
  with_output_to_variable text [list report_clock_latency -digits 4]
  puts $out "### latency"
  puts $out $text
}
close $out
