# Scan chain stitching of the 1.6 GHz speed grade

set block [ord::get_db_block]
set chain_count 16
set csr_chain 15
set columns_per_chain 6

# Trace a clock net back through clock gates and buffers to its port
proc clock_source {net} {
    global clock_of
    if {[info exists clock_of($net)]} {
        return $clock_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set source [$bterm getName]
        }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set source [clock_source [[$inst findITerm CLK] getNet]]
            } elseif {[string match BUF* $master]} {
                set source [clock_source [[$inst findITerm A] getNet]]
            } else {
                error "scan: clock net [$net getName] is driven by $master [$inst getName]"
            }
        }
    }
    if {$source eq ""} {
        error "scan: clock net [$net getName] has no source"
    }
    set clock_of($net) $source
    return $source
}

# Tell whether a cell is a tie cell, or a buffer behind one
proc tied_low {inst} {
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
        return 1
    }
    if {![string match BUF* $master]} {
        return 0
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [tied_low [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# Tell whether a flop loads an input port through buffers alone, as a synchronizer's first stage does
proc port_fed {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Order flops as a U: columns of equal count from west to east, up the first, down the next, so that
# a chain with an even number of columns starts and ends at its south end, where the scan pins are
proc u_order {members columns} {
    set members [lsort -integer -index 0 $members]
    set total [llength $members]
    set ordered {}
    set start 0
    for {set column 0} {$column < $columns} {incr column} {
        set length [expr {$total / $columns + ($column < $total % $columns)}]
        set part [lsort -integer -index 1 [lrange $members $start [expr {$start + $length - 1}]]]
        if {$column % 2} {
            set part [lreverse $part]
        }
        lappend ordered {*}$part
        incr start $length
    }
    return $ordered
}

# Collect the flops of each clock with their centres. Spare flops, whose clock is tied low, stay off
# every chain.
set flops(clk) {}
set flops(csr_clk) {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
        error "scan: [$inst getName] is clocked from $clock"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops($clock) [list $x $y [$inst getName] $inst]
}
foreach clock {clk csr_clk} {
    puts "scan: [llength $flops($clock)] flops on $clock"
}
puts "scan: left out $spare_flops spare flops (spare_*)"

# Cut the core clock's flops into upright strips of equal count, one for each chain
set core_chains [expr {$chain_count - 1}]
set by_x [lsort -integer -index 0 $flops(clk)]
set total [llength $by_x]
set start 0
set strips {}
for {set strip 0} {$strip < $core_chains} {incr strip} {
    set length [expr {$total / $core_chains + ($strip < $total % $core_chains)}]
    lappend strips [u_order [lrange $by_x $start [expr {$start + $length - 1}]] $columns_per_chain]
    incr start $length
}

# Give the strips to the chains in the order of their pins along the south edge
proc pin_x {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        error "scan: port $name is not placed"
    }
    return $x
}
set by_pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set middle [expr {([pin_x "scan_in\[$chain\]"] + [pin_x "scan_out\[$chain\]"]) / 2}]
    lappend by_pins [list $chain $middle]
}
set strip 0
foreach entry [lsort -integer -index 1 $by_pins] {
    set members([lindex $entry 0]) [lindex $strips $strip]
    incr strip
}
set members($csr_chain) [u_order $flops(csr_clk) 2]

# Run each chain from the end nearer its scan_in pin
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_x [pin_x "scan_in\[$chain\]"]
    set out_x [pin_x "scan_out\[$chain\]"]
    set first_x [lindex $members($chain) 0 0]
    set last_x [lindex $members($chain) end 0]
    set forward [expr {abs($in_x - $first_x) + abs($out_x - $last_x)}]
    set backward [expr {abs($in_x - $last_x) + abs($out_x - $first_x)}]
    if {$backward < $forward} {
        set members($chain) [lreverse $members($chain)]
    }
}

# End no chain on a flop that loads a port, because the crossing check takes that for a synchronizer
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {[llength $members($chain)] - 1}]
    set swap $last
    while {$swap > 0 && [port_fed [lindex $members($chain) $swap 3]]} {
        incr swap -1
    }
    if {$swap != $last} {
        set moved [lindex $members($chain) $swap]
        set members($chain) [linsert [lreplace $members($chain) $swap $swap] end $moved]
    }
}

# Stitch each chain from its scan_in port to its scan_out port
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $previous
    }
    foreach member $members($chain) {
        set inst [lindex $member 3]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]__scan"]
            $output connect $previous
        }
        puts $record "$chain [$inst getName]"
    }

    # Take the port from its tie cell and drive it through a buffer at the pin from the last flop
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        if {![tied_low [$iterm getInst]]} {
            error "scan: scan_out\[$chain\] is driven by [[$iterm getInst] getName]"
        }
    }
    if {[llength [$out_net getBTerms]] > 1} {
        $out_port disconnect
        set out_net [odb::dbNet_create $block "scan_out_$chain"]
        $out_port connect $out_net
    } else {
        foreach iterm [$out_net getITerms] {
            $iterm disconnect
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation [expr {int([pin_x "scan_out\[$chain\]"])}] [$core yMin]
    $buffer setPlacementStatus PLACED
    set first [lindex $members($chain) 0]
    set last [lindex $members($chain) end]
    puts [format "scan: chain %d has %d flops, from x %.1f to x %.1f um" $chain [llength $members($chain)] \
        [expr {double([lindex $first 0]) / $micron}] [expr {double([lindex $last 0]) / $micron}]]
}
close $record

# Remove the tie cells and their buffers that no longer drive anything, but for the spare islands
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || ![tied_low $inst]} {
            continue
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
            }
        }
        if {$loads == 0} {
            puts "scan: removing [[$inst getMaster] getName] [$inst getName]"
            odb::dbInst_destroy $inst
            set removed 1
        }
    }
}
