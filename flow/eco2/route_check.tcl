# Check of a spliced ECO layout

foreach name {ECO_ROUTE_CHECK_DEF ECO_ROUTE_NETS ECO_ROUTE_CHECK_DIR TECH_LEF SC_LEF NUM_CORES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco_route_check: $name is not set"
    }
}
set out_dir $::env(ECO_ROUTE_CHECK_DIR)
file mkdir $out_dir

# Read the libraries and the spliced layout
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
    read_lef $lef
}
read_def $::env(ECO_ROUTE_CHECK_DEF)
set block [ord::get_db_block]

# Read the changed nets
set changed {}
set stream [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $stream] "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
        continue
    }
    if {[$block findNet $name] eq "NULL"} {
        error "eco_route_check: changed net $name is not in the layout"
    }
    lappend changed $name
}
close $stream

# Look for opens and dead ends in the metal of every net
with_output_to_variable wiring_text {
    set wiring_faults [check_wiring -verbose]
}
puts -nonewline $wiring_text
set changed_faults 0
foreach line [split $wiring_text "\n"] {
    if {[llength $line] > 1 && [lindex $line 1] in $changed} {
        incr changed_faults
    }
}

# Check the whole layout against the router's rules
file delete $out_dir/check_drc.rpt
detailed_route -check_only -output_drc $out_dir/check_drc.rpt
if {![file exists $out_dir/check_drc.rpt]} {
    error "eco_route_check: the router wrote no DRC report"
}
set stream [open $out_dir/check_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream

# Check the antennas of the changed nets
set antenna_violations 0
foreach name $changed {
    incr antenna_violations [check_antennas -net $name]
}

set stream [open $out_dir/check_summary.txt w]
puts $stream "wiring_faults $wiring_faults"
puts $stream "changed_net_wiring_faults $changed_faults"
puts $stream "drc_violations $violations"
puts $stream "changed_net_antenna_violations $antenna_violations"
close $stream
puts "eco_route_check: $wiring_faults wiring faults ($changed_faults on changed nets), $violations DRC violations,\
    $antenna_violations antenna violations on changed nets"
if {$wiring_faults || $violations || $antenna_violations} {
    error "eco_route_check: FAIL on $::env(ECO_ROUTE_CHECK_DEF)"
}
puts "eco_route_check: PASS"
