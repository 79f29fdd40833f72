# Timing ECO on the routed block

# The hold margin leaves 10 ps at sign-off, which has read about 2 ps below this timing, and 2 ps to spare.
# Release 1.2 sets its own through ECO_HOLD_MARGIN (runs/lp.rst).
set setup_margin 10
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 14}]
set hold_options [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : {}}]

# Extract the wires once for each corner, and time each corner with its own SPEF
proc read_parasitics {stage} {
    foreach corner {slow fast} {
        set spef $::env(OBJECTS_DIR)/eco_${stage}_${corner}.spef
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

# Count the endpoints under a margin at one corner
proc count_misses {side corner margin} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -slack_max $margin -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set count [regexp -all -line {\((MET|VIOLATED)\)\s*$} $text]
    if {!$count && ![string match "*No paths found*" $text]} {
        error "eco: no endpoint count in the $side report at $corner"
    }
    return $count
}

# Print the worst slacks and the misses at both corners, and return the misses
proc report_margins {stage} {
    set misses 0
    foreach corner {slow fast} {
        set setup [worst_slack -max -scene $corner]
        set hold [worst_slack -min -scene $corner]
        set setup_misses [count_misses max $corner $::setup_margin]
        set hold_misses [count_misses min $corner $::hold_margin]
        puts [format "eco: %-7s %-4s  setup %+7.2f ps, %4d under %d ps   hold %+7.2f ps, %4d under %d ps" \
            $stage $corner $setup $setup_misses $::setup_margin $hold $hold_misses $::hold_margin]
        incr misses [expr {$setup_misses + $hold_misses}]
    }
    return $misses
}

# Sum the area of the cells and of the fillers, in um2
proc cell_areas {} {
    set cells 0
    set fillers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double([ord::microns_to_dbu 1.0]) ** 2}]
        if {[$master getType] eq "CORE_SPACER"} {
            set fillers [expr {$fillers + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $fillers]
}

# Give a cell's master, place and orientation
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Record the state of every cell by name
proc record_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    return $cells
}

# Read both corners and the routed block
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the constraints after the wires, so that the port budgets count from the routed clock arrivals
read_parasitics before
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Take a variant's own settings for the repair (release 1.2), if it names any
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
    source $::env(ECO_HOOK)
}

# Give the mean rising clock arrival at a set of register clock pins at the slow corner, midway between
# early and late
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "eco: no rising clock arrival at [get_full_name $pin]"
        }
        set total [expr {$total + ($early + $late) / 2}]
    }
    return [expr {$total / [llength $pins]}]
}

# Balance csr_clk against the settings copy, which takes every table value from it, on the extracted
# wires. The tree step balances the two clocks on estimated wires, which put clk some 20 ps later than
# routing does, so the register-file clock comes out late. Swapping its root delay buffers from LVT to
# SLVT pulls it earlier by a few ps each, with no change of footprint or wiring.
set balance_low -2
set balance_high 8
proc flop_clock_pins {pattern} {
    set pins {}
    foreach cell [get_cells $pattern] {
        if {[string match SDFH* [get_property $cell ref_name]]} {
            lappend pins [get_pins -of_objects $cell -filter "name == CLK"]
        }
    }
    return $pins
}
set csr_pins [flop_clock_pins u_csr_regfile.*]
set copy_pins [flop_clock_pins u_settings_copy.*]
set delay_buffers [lsort [lmap cell [get_cells csr_clk_delay*] {get_full_name $cell}]]
if {![llength $csr_pins] || ![llength $copy_pins] || ![llength $delay_buffers]} {
    error "eco: no register-file, settings copy or csr_clk delay cells found"
}
set swaps 0
while 1 {
    set gap [expr {[mean_arrival $csr_pins] - [mean_arrival $copy_pins]}]
    puts [format "eco: csr_clk %+.1f ps from the settings copy at SS, %d delay buffers on SLVT" $gap $swaps]
    if {$gap <= $balance_high || $swaps == [llength $delay_buffers]} {
        break
    }
    set inst [$block findInst [lindex $delay_buffers $swaps]]
    set faster [[ord::get_db] findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
    if {$faster eq "NULL"} {
        error "eco: no SLVT twin of [[$inst getMaster] getName]"
    }
    $inst swapMaster $faster
    incr swaps
}
if {$gap > $balance_high || $gap < $balance_low} {
    puts [format "eco: csr_clk stays %+.1f ps from the settings copy, outside %+d to %+d ps" $gap $balance_low $balance_high]
}

set misses [report_margins before]

if {!$misses} {
    puts "eco: nothing missed the margins"
} else {
    # Cap the growth at a twentieth of the free row area, which the fillers hold. New and resized cells
    # then find room beside their nets, and legalization has no cause to push them far.
    lassign [cell_areas] area_before free_area
    set area_cap [expr {0.05 * $free_area}]
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / double([ord::microns_to_dbu 1.0]) ** 2}]
    set utilization_cap [expr {100.0 * ($area_before + $area_cap) / $core_area}]
    puts [format "eco: cells %.1f um2, free %.1f um2, growth cap %.1f um2 (%.2f%% of the core at most)" \
        $area_before $free_area $area_cap $utilization_cap]

    # Take the fillers out and record the cells
    remove_fillers
    set original [record_cells]

    # Repair, place and route in rounds, because extracted wires can leave a few ends short of the
    # margins that the repair's estimates had met. Global routing keeps the layers and adjustments that
    # the base run stored in the database, whatever the settings say now.
    set round 0
    while {$misses && $round < 3} {
        incr round
        set before [record_cells]

        # Repair by sizing and buffering alone. Later rounds make a single pass, because further passes
        # go on to pad ends that meet the hold margin already.
        set passes [expr {$round > 1 ? {-max_passes 1} : {}}]
        global_route -start_incremental
        repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -max_utilization $utilization_cap \
            -sequence sizeup,buffer -skip_pin_swap -skip_gate_cloning -skip_buffer_removal {*}$passes \
            {*}$hold_options -verbose

        # Find the new and resized cells
        set changed {}
        set kept 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name]} {
                dict set changed $name $inst
                continue
            }
            incr kept
            if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
                dict set changed $name $inst
            }
        }
        if {$kept < [dict size $before]} {
            error "eco: repair removed [expr {[dict size $before] - $kept}] cells, whose nets would keep old wires"
        }
        if {![dict size $changed]} {
            set dropped 0
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    incr dropped
                }
            }
            if {!$dropped} {
                global_route -end_incremental
                puts "eco: round $round changed nothing"
                break
            }

            # Route the nets whose wires a repair move dropped and undid, since extraction would find them
            # open (nine nets in the first layout of 1.4)
            puts "eco: round $round changed no cell, but left $dropped nets without wires"
        }

        # Legalize the new and resized cells around the rest, locked for the while
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose

        # Destroy the wires of every net whose pins changed or moved
        set touched {}
        set moved 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $changed $name]} {
                if {[dict get $before $name] eq [cell_state $inst]} {
                    continue
                }
                incr moved
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
        dict for {name net} $touched {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }

        # Hold every other net that the repair left without wires to the check after routing. A repair
        # move that is tried and undone can reconnect a net's pins and drop its wires, and in run S3 114
        # such nets stayed open until extraction.
        set unwired 0
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                dict set touched [$net getName] $net
                incr unwired
            }
        }
        if {$unwired} {
            puts "eco: round $round, $unwired more nets left without wires by the repair"
        }
        puts "eco: round $round, [dict size $changed] cells new or resized, $moved others moved,\
            [dict size $touched] nets to route again"

        # Route the touched nets
        global_route -end_incremental
        set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
        detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
        set record [open $drc_report]
        set text [read $record]
        close $record
        set violations [regexp -all -line {^\s*violation type} $text]
        if {!$violations && [string trim $text] ne ""} {
            error "eco: $drc_report holds no violation that can be counted"
        }
        puts "eco: round $round, detailed routing ended with $violations violations"
        if {$violations} {
            error "eco: detailed routing left $violations violations, listed in $drc_report"
        }

        # Check that every touched net is wired again
        set unrouted 0
        dict for {name net} $touched {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
                incr unrouted
            }
        }
        if {$unrouted} {
            error "eco: $unrouted touched nets have no wire"
        }


        # Time the round
        read_parasitics after
        set misses [report_margins "round $round"]
    }

    # Check antennas and fill the rows again
    set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
    if {$antennas} {
        error "eco: $antennas nets break the antenna rules"
    }
    filler_placement $::env(FILL_CELLS)
    check_placement

    # Count the changes against the routed block
    set sized 0
    set added {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $original [$inst getName]]} {
            dict incr added $master
        } elseif {[lindex [dict get $original [$inst getName]] 0] ne $master} {
            incr sized
        }
    }
    puts "eco: $sized cells sized, [tcl::mathop::+ 0 {*}[dict values $added]] buffers added"
    dict for {master count} $added {
        puts [format "eco:   %-20s %5d" $master $count]
    }
    set growth [expr {[lindex [cell_areas] 0] - $area_before}]
    puts [format "eco: area grew by %.1f um2 (%.2f%%), %.0f%% of the cap of %.1f um2" \
        $growth [expr {100.0 * $growth / $area_before}] [expr {100.0 * $growth / $area_cap}] $area_cap]
    if {$growth > $area_cap} {
        error "eco: the area grew past its cap"
    }
    if {$misses} {
        puts [format "eco: %d endpoint checks still miss the margins after %d rounds, worst setup %+.2f ps,\
            worst hold %+.2f ps" $misses $round [worst_slack -max] [worst_slack -min]]
    }
}

# Write the ECO for the final report
global_connect
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
