# Hold buffers by path class

foreach file $::env(LIB_FILES) {
    read_liberty $file
}
read_db $::env(DB_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Class of the shortest path into a load pin, from its startpoint
proc path_class {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
        return functional
    }
    set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    if {$path eq ""} {
        return functional
    }
    if {![string match */* [get_full_name [get_property $path startpoint]]]} {
        return port_in
    }
    if {[get_property [get_property $path startpoint_clock] name] ne [get_property [get_property $path endpoint_clock] name]} {
        return crossing
    }
    return functional
}

proc unit {inst} {
    regsub -all {\\\[[0-9]+\\\]} [$inst getName] {} name
    return [join [lrange [split $name .] 0 end-1] .]
}

# Collect the loads of a chain of hold buffers, and count its buffers
proc chain_loads {net} {
    set loads {}
    set buffers 0
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_hold_buffer $inst]} {
                incr buffers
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

# Classify each chain from its first buffer
foreach class {sram scan crossing port_in port_out functional} {
    set count($class) 0
    set chains($class) 0
}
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
    lassign [chain_loads $input_net] buffers loads
    set kinds {}
    foreach load $loads {
        if {[string match *dbBTerm* $load]} {
            lappend kinds port_out
            continue
        }
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} {
            lappend kinds sram
        } elseif {[[$load getMTerm] getName] eq "SI"} {
            lappend kinds scan
        } elseif {$driver eq "NULL"} {
            lappend kinds port_in
        } else {
            lappend kinds [path_class $load]
        }
    }
    set class functional
    foreach candidate {sram scan crossing port_in port_out} {
        if {$candidate in $kinds} {
            set class $candidate
            break
        }
    }
    incr count($class) $buffers
    incr chains($class)
    if {[info exists ::env(DETAIL)] && $class eq $::env(DETAIL)} {
        set from ""
        foreach load $loads {
            if {![string match *dbBTerm* $load]} {
                incr pairs([list $from [unit [$load getInst]]]) $buffers
                break
            }
        }
    }
}

set total 0
puts "hold buffers by path class"
foreach class {sram scan crossing port_in port_out functional} {
    puts [format "  %-12s %6d buffers on %5d nets" $class $count($class) $chains($class)]
    incr total $count($class)
}
puts [format "  %-12s %6d" total $total]

if {[info exists ::env(DETAIL)]} {
    foreach pair [lsort -stride 2 -index 1 -integer -decreasing [array get pairs]] {}
    set list {}
    foreach {key value} [array get pairs] { lappend list [list $value $key] }
    foreach item [lrange [lsort -integer -decreasing -index 0 $list] 0 24] {
        puts [format "  %5d  %s" {*}$item]
    }
}
