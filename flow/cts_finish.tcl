# Clock tree completion

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
source $::env(TIMING_SDC)
estimate_parasitics -placement

# Find the leaf nets of the tree below a root net, through clock buffers
proc clock_leaves {net} {
    set leaves {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        set flops 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]]} {
                incr flops
            } elseif {[string match BUF* [$master getName]]} {
                lappend todo [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$flops} {
            lappend leaves $current
        }
    }
    return $leaves
}

# Give the rising clock arrival at a pin at the slow corner, midway between early and late
proc rise_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# Drive each SRAM clock pin from a buffer at the macro's inner edge, fed from the register tree where the
# pin is clocked about 30 ps before the registers' mean. The north row's pins lie at the core's top edge,
# 42 um from the nearest row, and on the nearest leaf they were clocked 100 ps late. The lead takes 30 ps
# off the 55 ps hold check of every macro input, and the macro paths keep over 90 ps of setup slack at SS.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set register_mean [mean_clock_arrival clk slow]
set sram_lead 30
set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set index 0
foreach entry $::sram_clocks {
    lassign $entry inst root
    set pin [$inst findITerm clk]
    set pin_name "[$inst getName]/clk"
    lassign [$pin getAvgXY] found x y

    # Place the buffer just outside the macro, towards the core's centre
    set box [$inst getBBox]
    set buffer_y [expr {[$box yMin] > $middle ? [$box yMin] - [ord::microns_to_dbu 1.0] : [$box yMax] + [ord::microns_to_dbu 1.0]}]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    $buffer setLocation $x $buffer_y
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    set input [$buffer findITerm A]
    incr index

    # Find the leaf driver nearest the buffer
    set nearest ""
    set nearest_distance inf
    foreach leaf [clock_leaves $root] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $buffer_y)}]
                if {$distance < $nearest_distance} {
                    set nearest $leaf
                    set nearest_distance $distance
                }
            }
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf of [$root getName] for [$inst getName]"
    }

    # Try the nearest leaf and the nets above it, until the pin is clocked early enough
    set best ""
    set best_error inf
    set candidate $nearest
    while {$candidate ne "NULL"} {
        $input connect $candidate
        estimate_parasitics -placement
        set offset [expr {[rise_arrival $pin_name] - $register_mean}]
        $input disconnect
        if {abs($offset + $sram_lead) < $best_error} {
            set best $candidate
            set best_error [expr {abs($offset + $sram_lead)}]
            set best_offset $offset
        }
        set driver [$candidate getFirstOutput]
        if {$offset < -$sram_lead || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set candidate [[[$driver getInst] findITerm A] getNet]
    }
    $input connect $best
    puts [format "cts: %s driven from %s, %+.1f ps from the registers' mean" [$inst getName] [$best getName] $best_offset]
}
estimate_parasitics -placement

# Delay the register-file clock at its root until its registers are clocked with the core's. Every table
# value crosses from csr_clk to clk, and the tree builder balances each clock on its own. Where the
# settings copy sits behind clock gates of its own (release 1.2), CTS_CSR_REFERENCE names its registers,
# and their mean stands for the core's.
proc reference_arrival {} {
    if {![info exists ::env(CTS_CSR_REFERENCE)] || $::env(CTS_CSR_REFERENCE) eq ""} {
        return [mean_clock_arrival clk slow]
    }
    set total 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [string match $::env(CTS_CSR_REFERENCE) [$inst getName]]} {
            set total [expr {$total + [rise_arrival "[$inst getName]/CLK"]}]
            incr count
        }
    }
    if {!$count} {
        error "cts: no registers match CTS_CSR_REFERENCE $::env(CTS_CSR_REFERENCE)"
    }
    return [expr {$total / $count}]
}
set csr_port_net [[[ord::get_db_block] findBTerm csr_clk] getNet]
for {set added 0} {$added <= 24} {incr added} {
    set gap [expr {[reference_arrival] - [mean_clock_arrival csr_clk slow]}]
    puts [format "cts: csr_clk registers %.1f ps before clk with %d delay buffers" $gap $added]
    if {$gap < 10} {
        break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$csr_port_net getName] -buffer_name csr_clk_delay
    estimate_parasitics -placement
}
if {$gap >= 10} {
    error "cts: csr_clk stays [format %.1f $gap] ps ahead of clk"
}
# Regroup each scan chain by clock leaf, keeping its first and last flop, so that most shift paths join
# flops of one leaf. Between leaves the skew asks for hold buffers on nearly every scan input.
#
# With SCAN_LEAF_ORDER = arrival the leaf groups follow the clock as well as the place: from each group
# the chain goes on to the group that costs least, at 1 um a micron of distance between their centres
# and 1 um a picosecond by which the next group's clock comes later, since a later capture clock asks
# for hold buffers on the hop.
proc arrival_order {groups} {
    set pending {}
    dict for {leaf insts} $groups {
        set x_sum 0
        set y_sum 0
        foreach inst $insts {
            set box [$inst getBBox]
            incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set arrival [rise_arrival "[[lindex $insts 0] getName]/CLK"]
        lappend pending [list $insts [expr {$x_sum / [llength $insts]}] [expr {$y_sum / [llength $insts]}] $arrival]
    }
    set micron [ord::microns_to_dbu 1.0]
    set pending [lassign $pending current]
    set ordered [list [lindex $current 0]]
    while {[llength $pending]} {
        set best 0
        set best_cost inf
        set index 0
        foreach candidate $pending {
            set distance [expr {double(abs([lindex $candidate 1] - [lindex $current 1]) + abs([lindex $candidate 2] - [lindex $current 2])) / $micron}]
            set cost [expr {$distance + max(0.0, [lindex $candidate 3] - [lindex $current 3])}]
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
            incr index
        }
        set current [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        lappend ordered [lindex $current 0]
    }
    return $ordered
}

# With SCAN_CHAIN_END = balanced, end the chain on the flop within 10 um of its last one whose clock
# comes nearest its clock's mean, because the last flop drives the scan output port and counts in the
# port-register skew. In the first layout of 1.4 a settings copy flop behind two clock gates ended a
# chain 33.8 ps after the mean at sign-off.
proc balanced_end {names} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 10.0]
    set box [[$block findInst [lindex $names end]] getBBox]
    set last_x [$box xMin]
    set last_y [$box yMin]
    set clock [get_full_name [get_property [get_pins "[lindex $names end]/CLK"] clocks]]
    set mean [mean_clock_arrival $clock slow]
    set best [lindex $names end]
    set best_offset [expr {abs([rise_arrival "$best/CLK"] - $mean)}]
    foreach name [lrange $names 1 end-1] {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        if {abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y) > $reach || [port_loaded $inst]} {
            continue
        }
        set offset [expr {abs([rise_arrival "$name/CLK"] - $mean)}]
        if {$offset < $best_offset} {
            set best $name
            set best_offset $offset
        }
    }
    if {$best ne [lindex $names end]} {
        puts [format "cts: chain ends on %s, %.1f ps from the %s mean, in place of %s" $best $best_offset $clock [lindex $names end]]
    }
    set index [lsearch -exact $names $best]
    return [concat [lreplace $names $index $index] [list $best]]
}

# Tell whether a flop loads an input port through buffers alone, as a synchronizer's first stage does
proc port_loaded {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set record [open $chain_file]
set chains {}
foreach line [split [string trim [read $record]] "\n"] {
    dict lappend chains [lindex $line 0] [lindex $line 1]
}
close $record
set record [open $chain_file w]
set joins 0
dict for {chain names} $chains {
    if {[info exists ::env(SCAN_CHAIN_END)] && $::env(SCAN_CHAIN_END) eq "balanced"} {
        set names [balanced_end $names]
    }
    set last [lindex $names end]
    set groups {}
    foreach name [lrange $names 0 end-1] {
        set inst [$block findInst $name]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    if {[info exists ::env(SCAN_LEAF_ORDER)] && $::env(SCAN_LEAF_ORDER) eq "arrival"} {
        set order [concat {*}[arrival_order $groups] [list [$block findInst $last]]]
    } else {
        set order [concat {*}[dict values $groups] [list [$block findInst $last]]]
    }
    for {set position 1} {$position < [llength $order]} {incr position} {
        set scan_input [[lindex $order $position] findITerm SI]
        $scan_input disconnect
        $scan_input connect [[[lindex $order $position-1] findITerm QN] getNet]
    }
    if {[info exists ::env(SCAN_CHAIN_END)] && $::env(SCAN_CHAIN_END) eq "balanced"} {
        set buffer [$block findInst scan_out_buffer_$chain]
        set kept [$buffer isDoNotTouch]
        $buffer setDoNotTouch 0
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [[[lindex $order end] findITerm QN] getNet]
        $buffer setDoNotTouch $kept
    }
    foreach inst $order {
        puts $record "$chain [$inst getName]"
    }
    incr joins [expr {[dict size $groups]}]
}
close $record
puts "cts: scan chains regrouped, [dict size $chains] chains with $joins leaf groups"

# Remove the buffers that drove only scan inputs before the regrouping, but for the spare islands' own
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}

source $::env(TIMING_SDC)
estimate_parasitics -placement

# Repair setup and hold against the built tree
repair_timing_helper
detailed_placement
check_placement -verbose

source flow/summary.tcl
