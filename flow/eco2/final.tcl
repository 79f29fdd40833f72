# Database of the routed ECO 2 layout: the spliced DEF with the cells and nets that repair and sizing must
# leave alone, and the constraints of 1.4, for the final report and the GDS that follow

foreach name {ECO2_FINAL_DEF ECO2_DONT_TOUCH ECO2_ROUTE_SUMMARY ECO2_SDC_SOURCE RESULTS_DIR TECH_LEF SC_LEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco2_final: $name is not set"
    }
}

# Carry the check of the spliced layout into this stage's log, for the flow gate
set summary {}
set stream [open $::env(ECO2_ROUTE_SUMMARY)]
foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]} {
        dict set summary {*}$line
    } elseif {[string trim $line] ne ""} {
        error "eco2_final: unreadable line '$line' in $::env(ECO2_ROUTE_SUMMARY)"
    }
}
close $stream
foreach key {wiring_faults drc_violations changed_net_antenna_violations} {
    if {![dict exists $summary $key]} {
        error "eco2_final: no $key in $::env(ECO2_ROUTE_SUMMARY)"
    }
}
puts "eco2_final: route check of the spliced layout: [dict get $summary wiring_faults] wiring faults,\
    [dict get $summary drc_violations] DRC violations, [dict get $summary changed_net_antenna_violations] antenna\
    violations on changed nets"

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
    read_lef $lef
}
read_def $::env(ECO2_FINAL_DEF)
set block [ord::get_db_block]

# The supply rules of the grid, which the DEF does not carry; every supply pin is connected in it already
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Set dont_touch where the connected database had it
set counts {inst 0 net 0}
set stream [open $::env(ECO2_DONT_TOUCH)]
foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign $line kind name
    if {$kind eq "inst"} {
        set object [$block findInst $name]
    } elseif {$kind eq "net"} {
        set object [$block findNet $name]
    } else {
        error "eco2_final: unreadable line '$line' in $::env(ECO2_DONT_TOUCH)"
    }
    if {$object eq "NULL"} {
        error "eco2_final: $kind $name of $::env(ECO2_DONT_TOUCH) is not in the layout"
    }
    $object setDoNotTouch 1
    dict incr counts $kind
}
close $stream
if {![dict get $counts inst]} {
    error "eco2_final: no dont_touch cells in $::env(ECO2_DONT_TOUCH)"
}
puts "eco2_final: dont_touch on [dict get $counts inst] cells and [dict get $counts net] nets"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO2_SDC_SOURCE) $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco2_final: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
