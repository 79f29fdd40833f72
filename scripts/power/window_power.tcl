# Power of the activity windows

set start [clock seconds]

# Read the routed design at the typical corner
foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design occlusion_blender
read_sdc $::env(POWER_SDC)
puts "POWER design read after [expr {[clock seconds] - $start}] s"
read_spef $::env(POWER_SPEF)
puts "POWER parasitics read after [expr {[clock seconds] - $start}] s"

# Annotate and report each window in turn
foreach {window vcd} $::env(POWER_WINDOWS) {
    puts "POWER WINDOW $window"
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    report_activity_annotation
    report_power -digits 6
    puts "POWER WINDOW END $window"
    puts "POWER $window window reported after [expr {[clock seconds] - $start}] s"
}
