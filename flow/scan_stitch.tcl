# Scan chain stitching

set block [ord::get_db_block]
set chain_count 16
set csr_chain 15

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

# Sort the flops of each clock along horizontal bands, alternating direction
set core [$block getCoreArea]
set band [expr {([$core yMax] - [$core yMin]) / 24}]
set flops(clk) {}
set flops(csr_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
        error "scan: [$inst getName] is clocked from $clock"
    }
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops($clock) [list $row $along [$inst getName] $inst]
}
foreach clock {clk csr_clk} {
    set flops($clock) [lsort -integer -index 1 $flops($clock)]
    set flops($clock) [lsort -integer -index 0 $flops($clock)]
    puts "scan: [llength $flops($clock)] flops on $clock"
}

# Split the core clock's flops into equal chains
set core_chains [expr {$chain_count - 1}]
set total [llength $flops(clk)]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {$total / $core_chains + ($chain < $total % $core_chains)}]
    set members($chain) [lrange $flops(clk) $start [expr {$start + $length - 1}]]
    incr start $length
}
set members($csr_chain) $flops(csr_clk)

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

    # Take the port from its tie cell and drive it through a buffer from the last flop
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
    lassign [[lindex $members($chain) end 3] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $members($chain)] flops"
}
close $record

# Remove the tie cells and their buffers that no longer drive anything
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![tied_low $inst]} {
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
