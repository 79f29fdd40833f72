# Origin of the hold cells of a routed layout

proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# List the hold buffers of an earlier stage's database and stop
if {[info exists ::env(ORIGIN_LIST)]} {
    read_db $::env(ORIGIN_ODB)
    set file [open $::env(ORIGIN_LIST) w]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_hold_buffer $inst]} {
            puts $file [$inst getName]
            incr count
        }
    }
    close $file
    puts "hold_cell_origin: $count hold buffers of $::env(ORIGIN_ODB) in $::env(ORIGIN_LIST)"
    exit
}

set out $::env(ORIGIN_OUT)
file mkdir $out
foreach name {chains.tsv registers.tsv ends.tsv run.tsv} {
    file delete -force $out/$name
}

# Read both corners and the layout
define_corners slow fast
foreach corner {slow fast} {
    set libraries $::env(ORIGIN_[string toupper $corner]_LIBS)
    if {![llength $libraries]} {
        error "hold_cell_origin: ORIGIN_[string toupper $corner]_LIBS names no library"
    }
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ORIGIN_ODB)
set block [ord::get_db_block]
puts "hold_cell_origin: [llength [$block getInsts]] instances of $::env(ORIGIN_ODB) read"

# Read the hold buffers that the tree's and the global route's databases held, as listed by an earlier
# run of this script with ORIGIN_LIST set. A buffer in neither came from detailed routing or the ECO stage.
set stages {}
foreach stage {cts grt} {
    set path $::env(ORIGIN_[string toupper $stage]_LIST)
    set file [open $path]
    set names {}
    foreach name [split [string trim [read $file]] "\n"] {
        dict set names $name 1
    }
    close $file
    if {![dict size $names]} {
        error "hold_cell_origin: $path lists no hold buffer"
    }
    lappend stages $stage $names
    puts "hold_cell_origin: [dict size $names] hold buffers at $stage ($path)"
}

proc stage_of {name} {
    foreach {stage names} $::stages {
        if {[dict exists $names $name]} {
            return $stage
        }
    }
    return last
}

# Follow a cell's clock up to the port, through buffers and clock gates
proc clock_path {inst {input CLK}} {
    set net [[$inst findITerm $input] getNet]
    set leaf ""
    set gates 0
    set levels 0
    set cells {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            incr gates
            set input CLK
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set input A
        } else {
            break
        }
        if {$leaf eq "" && [string match clkbuf_leaf_* [$cell getName]]} {
            set leaf [$cell getName]
        }
        set net [[$cell findITerm $input] getNet]
        lappend cells [$cell getName]
        incr levels
    }
    set branch [expr {[llength $cells] > 1 ? [lindex $cells end-1] : "none"}]
    return [list [expr {$leaf eq "" ? "none" : $leaf}] $gates $levels $branch]
}

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

# Give the worst hold path into a pin at one corner as slack, startpoint, launch and capture clock, launch
# and capture arrival (ps) and endpoint, or nothing. The launch arrival is the capture arrival plus the
# timer's skew of the path.
proc hold_path {pin corner {side -to}} {
    set paths [find_timing_paths $side $pin -path_delay min -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[$other slack] < [$path slack]} {
            set path $other
        }
    }
    set capture [expr {[$path target_clk_arrival] * 1e12}]
    set launch [expr {$capture + [$path clk_skew] * 1e12}]
    return [list [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        $launch $capture [get_full_name [$path pin]]]
}

# Collect the loads of a chain of hold buffers and the buffers themselves
proc chain_loads {net} {
    set loads {}
    set buffers {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_hold_buffer $inst]} {
                lappend buffers [$inst getName]
                lappend todo [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
    }
    return [list $buffers $loads]
}

# Collect every chain of hold buffers from its first buffer
set chains {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [is_hold_buffer [$driver getInst]]} {
        continue
    }
    if {[info exists seen([$input_net getName])]} {
        continue
    }
    set seen([$input_net getName]) 1
    lappend chains [list $input_net $driver {*}[chain_loads $input_net]]
}
puts "hold_cell_origin: [llength $chains] chains of hold buffers"

# With ORIGIN_UNBUFFERED set, take every hold buffer out and join its loads to the chain's input, so that
# the timing shows the hold that the repair found
if {[info exists ::env(ORIGIN_UNBUFFERED)] && $::env(ORIGIN_UNBUFFERED)} {
    set removed 0
    foreach chain $chains {
        lassign $chain input_net driver buffers loads
        foreach load $loads {
            $load disconnect
            $load connect $input_net
        }
        foreach name $buffers {
            set inst [$block findInst $name]
            set output_net [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
            incr removed
        }
    }
    puts "hold_cell_origin: $removed hold buffers taken out"
}

# Read the extracted wires at both corners, or estimate them from the placement as the tree step does
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(ORIGIN_SPEF) eq ""} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ORIGIN_SPEF)
    }
    set parasitics $::env(ORIGIN_SPEF)
}
set ::clock_tree_built 1
source $::env(ORIGIN_SDC)
set_propagated_clock [all_clocks]
if {$::env(ORIGIN_SPEF) eq ""} {
    estimate_parasitics -placement
}
puts "hold_cell_origin: timed with $::env(ORIGIN_SDC) on $parasitics"

# Classify each chain as scripts/hold_buffers.tcl does, and time its worst load at both corners
set record [open $out/chains.tsv w]
puts $record [join {chain buffers cts grt last class end start launch_clock capture_clock slack_ff launch_ff capture_ff \
    slack_ss launch_ss capture_ss capture_leaf capture_gates capture_levels capture_branch launch_leaf launch_gates launch_levels launch_branch} "\t"]
set totals {}
set count 0
foreach chain $chains {
    lassign $chain input_net driver buffers loads
    set kinds {}
    set worst {}
    foreach load $loads {
        if {[string match *dbBTerm* $load]} {
            lappend kinds port_out
            continue
        }
        set load_inst [$load getInst]
        set pin [get_pins -quiet "[$load_inst getName]/[[$load getMTerm] getName]"]
        set fast [expr {$pin eq "" ? {} : [hold_path $pin fast]}]
        if {[[$load_inst getMaster] isBlock]} {
            lappend kinds sram
        } elseif {[[$load getMTerm] getName] eq "SI"} {
            lappend kinds scan
        } elseif {$driver eq "NULL"} {
            lappend kinds port_in
        } elseif {![llength $fast]} {
            lappend kinds functional
        } elseif {![string match */* [lindex $fast 1]]} {
            lappend kinds port_in
        } elseif {[lindex $fast 2] ne [lindex $fast 3]} {
            lappend kinds crossing
        } else {
            lappend kinds functional
        }

        # Time a load inside the logic through it, though its class stays that of scripts/hold_buffers.tcl
        set side -to
        if {$pin ne "" && ![llength $fast]} {
            set side -through
            set fast [hold_path $pin fast $side]
        }
        if {[llength $fast] && ($worst eq "" || [lindex $fast 0] < [lindex $worst 1 0])} {
            set worst [list $load $fast [hold_path $pin slow $side]]
        }
    }
    set class functional
    foreach candidate {sram scan crossing port_in port_out} {
        if {$candidate in $kinds} {
            set class $candidate
            break
        }
    }

    set by_stage [dict create cts 0 grt 0 last 0]
    foreach name $buffers {
        dict incr by_stage [stage_of $name]
    }
    set fields [list [lindex $buffers 0] [llength $buffers] {*}[dict values $by_stage] $class]
    if {$worst eq ""} {
        lappend fields none none none none none - - - - - - none - - none none - - none
    } else {
        lassign $worst load fast slow
        lassign $fast slack_ff start launch_clock capture_clock launch_ff capture_ff end
        set end_inst [$block findInst [file dirname $end]]
        lassign $slow slack_ss - - - launch_ss capture_ss
        set start_inst [$block findInst [file dirname $start]]
        set launch_tree [expr {$start_inst eq "NULL" ? {none - - none} : [clock_path $start_inst]}]
        set capture_tree [expr {$end_inst eq "NULL" || [$end_inst findITerm CLK] eq "NULL" ? {none - - none} : [clock_path $end_inst]}]
        lappend fields $end $start $launch_clock $capture_clock
        foreach value [list $slack_ff $launch_ff $capture_ff $slack_ss $launch_ss $capture_ss] {
            lappend fields [format %.3f $value]
        }
        lappend fields {*}$capture_tree {*}$launch_tree
    }
    puts $record [join $fields "\t"]
    dict incr totals $class [llength $buffers]
    incr count
    if {$count % 200 == 0} {
        puts "hold_cell_origin: $count chains timed"
    }
}
close $record
set total 0
foreach class {sram scan crossing port_in port_out functional} {
    set buffers [expr {[dict exists $totals $class] ? [dict get $totals $class] : 0}]
    puts [format "hold_cell_origin: %-10s %6d buffers" $class $buffers]
    incr total $buffers
}
puts "hold_cell_origin: $total buffers on $count chains in $out/chains.tsv"

# Write every register's clock arrival at both corners, midway between early and late as the tree step
# measures it, with its leaf, clock gates, depth and branch below the root, and place
proc write_registers {path} {
    set record [open $path w]
    puts $record [join {register clock arrival_ff arrival_ss leaf gates levels branch x y} "\t"]
    set registers 0
    foreach inst [[ord::get_db_block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins "[$inst getName]/CLK"]
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            continue
        }
        set fields [list [$inst getName] [get_name [lindex $clocks 0]]]
        foreach corner {fast slow} {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "hold_cell_origin: no rising clock arrival at [$inst getName]/CLK"
            }
            lappend fields [format %.3f [expr {($early + $late) / 2}]]
        }
        lappend fields {*}[clock_path $inst]
        lassign [$inst getLocation] x y
        lappend fields [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]]
        puts $record [join $fields "\t"]
        incr registers
    }
    close $record
    puts "hold_cell_origin: $registers registers in $path"
}
write_registers $out/registers.tsv

# Write the tree net that drives each SRAM clock buffer, and the macro's clock arrival at both corners
set record [open $out/srams.tsv w]
puts $record [join {buffer net driver branch arrival_ff arrival_ss} "\t"]
foreach inst [$block getInsts] {
    if {![string match sram_clock_buffer_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [[$net getFirstOutput] getInst]
    set macro_pin ""
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {$macro_pin eq ""} {
        error "hold_cell_origin: [$inst getName] drives no macro"
    }
    set above [lindex [clock_path $driver A] 2]
    set branch [lindex [clock_path $driver A] 3]
    if {$above == 0} {
        set branch root
    } elseif {$above == 1} {
        set branch [$driver getName]
    }
    set fields [list [$inst getName] [$net getName] [$driver getName] $branch]
    foreach corner {fast slow} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $macro_pin]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "hold_cell_origin: no rising clock arrival at [get_full_name $macro_pin]"
        }
        lappend fields [format %.3f [expr {($early + $late) / 2}]]
    }
    puts $record [join $fields "\t"]
}
close $record

# Write the hold ends within 10 ps of their limit at FF, to count those that each margin pads
set record [open $out/ends.tsv w]
puts $record [join {end start launch_clock capture_clock slack_ff} "\t"]
set close_ends 0
foreach path [find_timing_paths -path_delay min -scenes fast -slack_max 10 -group_path_count 10000000 -endpoint_path_count 1] {
    puts $record [format "%s\t%s\t%s\t%s\t%.3f" [get_full_name [$path pin]] [get_full_name [get_property $path startpoint]] \
        [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        [expr {[$path slack] * 1e12}]]
    incr close_ends
}
close $record
puts "hold_cell_origin: $close_ends hold ends under 10 ps at FF in $out/ends.tsv"

set record [open $out/run.tsv w]
puts $record "odb\t$::env(ORIGIN_ODB)"
puts $record "parasitics\t$parasitics"
puts $record "sdc\t$::env(ORIGIN_SDC)"
puts $record [format "hold_ff\t%.3f" [worst_slack -min -scene fast]]
puts $record [format "hold_ss\t%.3f" [worst_slack -min -scene slow]]
puts $record "chains\t$count"
puts $record "buffers\t$total"
close $record

# On the tree's database, time the registers again with the SRAM clock buffers off the tree, to show how
# their load moves the branch that feeds them
if {$::env(ORIGIN_SPEF) eq ""} {
    foreach inst [$block getInsts] {
        if {[string match sram_clock_buffer_* [$inst getName]]} {
            [$inst findITerm A] disconnect
        }
    }
    estimate_parasitics -placement
    write_registers $out/registers_untapped.tsv
}
