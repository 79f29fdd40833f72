# Hold slacks of the routed block

set work $::env(HOLD_WORK)

# Read both corners and the routed block
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env(HOLD_[string toupper $corner]_LIBS) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(HOLD_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "hold_correlation: libraries and [llength [[ord::get_db_block] getInsts]] instances read"

# Read the given SPEFs, or extract the wires once for each corner as the ECO stage does
foreach corner {slow fast} {
    set spef $::env(HOLD_SPEF_[string toupper $corner])
    if {$spef eq ""} {
        set spef $work/flow_$corner.spef
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        puts "hold_correlation: $corner wires extracted to $spef"
    }
    read_spef -corner $corner $spef
    puts "hold_correlation: $corner parasitics read from $spef"
}

# Read the constraints after the wires, as the ECO stage does
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Dump the worst hold path of every endpoint at each corner
foreach corner {slow fast} {
    set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 -endpoint_path_count 1]
    set record [open $work/flow_hold_$corner.tsv w]
    puts $record "endpoint\tstartpoint\trole\tslack_ps"
    set worst {}
    set close 0
    foreach end $ends {
        set slack [$end slack]
        set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
        if {$slack <= 20e-12} {
            incr close
        }
        puts $record [format "%s\t%s\t%s\t%.4f" [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]] [$end check_role] [expr {$slack * 1e12}]]
    }
    puts $record "end\t[llength $ends]"
    close $record
    if {![llength $ends]} {
        error "hold_correlation: no hold path at $corner"
    }

    # Check the dump against the timer's own worst slack and end report. The path ends hold slack in
    # seconds and the reports use the library unit, which is ps for ASAP7.
    set reported [worst_slack -min -scene $corner]
    if {abs($worst * 1e12 - $reported) > 1e-3} {
        error "hold_correlation: $corner worst hold [expr {$worst * 1e12}] ps in the dump, $reported in the timer"
    }
    with_output_to_variable text {
        report_checks -path_delay min -scenes $corner -slack_max 20 -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set listed [regexp -all -line {\((MET|VIOLATED)\)\s*$} $text]
    if {$listed != $close} {
        error "hold_correlation: $corner end report lists $listed ends within 20 ps, the dump $close"
    }
    puts [format "hold_correlation: %s %d hold ends dumped, worst %+.3f ps, %d within 20 ps" \
        $corner [llength $ends] [expr {$worst * 1e12}] $close]
}
puts "hold_correlation: both corners dumped"
