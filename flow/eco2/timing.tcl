# Timing of the ECO 2 layout at SS and FF

set setup_margin 10
set hold_margin 5

# Read both corners and the spliced layout
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]] {
    read_lef $lef
}
read_def $::env(ECO2_TIMING_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extract the wires once for each corner
foreach corner {slow fast} {
    set spef $::env(ECO2_TIMING_DIR)/eco2_${corner}.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Count the endpoints under a margin at one corner
proc count_misses {side corner margin} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -slack_max $margin -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set count [regexp -all -line {\((MET|VIOLATED)\)\s*$} $text]
    if {!$count && ![string match "*No paths found*" $text]} {
        error "eco2: no endpoint count in the $side report at $corner"
    }
    return $count
}

# Whole block at both corners
foreach corner {slow fast} {
    puts [format "eco2: %-4s setup %+7.2f ps, %4d ends under %d ps   hold %+7.2f ps, %4d ends under %d ps" $corner \
        [worst_slack -max -scene $corner] [count_misses max $corner $setup_margin] $setup_margin \
        [worst_slack -min -scene $corner] [count_misses min $corner $hold_margin] $hold_margin]
}

# Worst ends at each corner
report_checks -path_delay max -scenes slow -format end -group_path_count 6 -endpoint_path_count 1
report_checks -path_delay min -scenes fast -format end -group_path_count 6 -endpoint_path_count 1

# Paths into and out of the used spares
set used {}
set record [open $::env(ECO2_SPARE_LIST)]
gets $record
while {[gets $record line] >= 0} {
    lappend used [lindex [split $line ,] 0]
}
close $record
foreach name $used {
    set inst [$block findInst $name]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    foreach corner {slow fast} {
        foreach side {max min} {
            set into [find_timing_paths -to [get_pins $name/D] -path_delay $side -scenes $corner -group_path_count 1]
            set from [find_timing_paths -from [get_pins $name/CLK] -path_delay $side -scenes $corner -group_path_count 1]
            puts [format "eco2: %-16s %-4s %-3s into D %+8.2f ps, from it %+8.2f ps" $name $corner $side \
                [expr {[llength $into] ? [get_property [lindex $into 0] slack] : "nan"}] \
                [expr {[llength $from] ? [get_property [lindex $from 0] slack] : "nan"}]]
        }
    }
    report_checks -to [get_pins $name/D] -path_delay min -scenes fast -format full_clock_expanded
    report_checks -from [get_pins $name/CLK] -path_delay min -scenes fast -format full_clock_expanded
}

# Clock taps: every sink of the leaves that clock the registers the fix joins, with its clock arrival at
# SS (late) and FF (early) and its worst hold slack at FF into its data pins
proc rising_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -digits 2 -scene $scene $pin]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "eco2: no rising clock arrival at $pin in scene $scene"
    }
    return [list $early $late]
}
foreach name {{u_csr_regfile.clear_request[0]$_SDFF_PP0_} {u_stripe_control.clear_request_q[0]$_SDFF_PP0_}} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no register $name"
    }
    set leaf [[$inst findITerm CLK] getNet]
    set sinks {}
    foreach iterm [$leaf getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [[$iterm getInst] getName]
        }
    }
    foreach sink [lsort $sinks] {
        set clock_pin [get_pins "$sink/CLK"]
        set slow [lindex [rising_arrival $clock_pin slow] 1]
        set fast [lindex [rising_arrival $clock_pin fast] 0]
        set data_pins [get_pins -of_objects [get_cells $sink] -filter "direction == input"]
        set data_pins [lmap pin $data_pins {expr {[get_property $pin lib_pin_name] ne "CLK" ? $pin : [continue]}}]
        set path [find_timing_paths -to $data_pins -path_delay min -scenes fast -group_path_count 1]
        set hold [expr {[llength $path] ? [format %+.2f [get_property [lindex $path 0] slack]] : "none"}]
        puts [format "eco2: leaf %s sink %s clock SS %.2f ps FF %.2f ps, FF hold %s ps" [$leaf getName] \
            [string map {\\ ""} $sink] $slow $fast $hold]
    }
}

# Full paths into named ends, when asked
if {[info exists ::env(ECO2_REPORT_ENDS)]} {
    foreach pin $::env(ECO2_REPORT_ENDS) {
        report_checks -to [get_pins $pin] -path_delay max -scenes slow -format full_clock_expanded
        report_checks -to [get_pins $pin] -path_delay min -scenes fast -format full_clock_expanded
    }
}

# Scan hops of the new flops, in shift mode: each leg from the flop before to the new flop and from it to
# the flop after, or, on the layout before the ECO, the one hop that the new flop breaks
if {[info exists ::env(ECO2_HOPS)] && $::env(ECO2_HOPS) ne ""} {
    set record [open $::env(ECO2_HOPS)]
    set hop_lines [split [string trim [read $record]] "\n"]
    close $record
    if {![llength $hop_lines]} {
        error "eco2: no hops in $::env(ECO2_HOPS)"
    }
    foreach line $hop_lines {
        lassign $line flop chain before after
        if {[info exists ::env(ECO2_HOPS_BEFORE)] && $::env(ECO2_HOPS_BEFORE)} {
            set legs [list [list $before $after]]
        } else {
            set legs [list [list $before $flop] [list $flop $after]]
        }
        foreach leg $legs {
            lassign $leg from to
            set slacks {}
            foreach {corner side} {slow max fast min} {
                set path [find_timing_paths -from [get_pins $from/CLK] -to [get_pins $to/SI] -path_delay $side \
                    -scenes $corner -group_path_count 1]
                if {![llength $path]} {
                    error "eco2: no $side path at $corner from $from to $to/SI"
                }
                lappend slacks [get_property [lindex $path 0] slack]
            }
            puts [format "eco2: shift hop of chain %s, %s to %s: SS setup %+9.2f ps, FF hold %+7.2f ps" $chain \
                [string map {\\ ""} $from] [string map {\\ ""} $to] {*}$slacks]
            report_checks -from [get_pins $from/CLK] -to [get_pins $to/SI] -path_delay min -scenes fast \
                -format full_clock_expanded
        }
    }
}
