# Clock arrivals of the routed design

set corner $::env(CLOCK_CORNER)
set library_dir $::env(CLOCK_LIBRARY_DIR)
set record_path $::env(CLOCK_RECORD)

# Read the libraries of the corner
set process [dict get {slow SS fast FF} $corner]
foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $library_dir/asap7sc7p5t_[format $group $vt $process]
    }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeram7_256x32.lib

# Read the routed design
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)

# Read the constraints as after the clock tree, so that port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
puts "clock_arrivals: $corner corner read"

# Time the design, so that every arrival is found
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set record [open $record_path w]
puts $record "corner $corner"
foreach clock [all_clocks] {
    puts $record [format "clock %s %.3f" [get_name $clock] [expr {[$clock period] * 1e12}]]
}

# Record the rising arrival at every register and macro clock pin. The midpoint of early and late takes
# out the symmetric 5% derate of the constraints, which would otherwise widen every spread.
set count 0
foreach pin [all_registers -clock_pins] {
    set instance [$pin instance]
    set kind [expr {[get_property [$instance liberty_cell] is_memory] ? "macro" : "register"}]
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    set other {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\S+)\)} [$path tag] -> clock edge mode]} {
                continue
            }
            if {$edge ne "^" || $mode ne "prop"} {
                lappend other "$clock $edge $mode"
                continue
            }
            set arrival [expr {[$path arrival] * 1e12}]
            if {$side eq "min"} {
                dict lappend early $clock $arrival
            } else {
                dict lappend late $clock $arrival
            }
        }
        $paths finish
    }
    set name [get_full_name $instance]
    if {![dict size $early] || ![dict size $late]} {
        puts $record "unclocked $kind $name [join [lsort -unique $other] ,]"
        continue
    }
    dict for {clock times} $early {
        if {![dict exists $late $clock]} {
            continue
        }
        set time [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}[dict get $late $clock]]) / 2}]
        puts $record [format "sink %s %s %s %.3f" $clock $kind $name $time]
    }
    incr count
}
puts "clock_arrivals: $count clock pins measured"

# Find the registers on port paths. Scan ports are left out, because they time only the 100 MHz shift.
set clock_ports [get_ports {clk csr_clk}]
set inputs {}
foreach port [all_inputs] {
    if {$port ni $clock_ports && ![string match scan_* [get_full_name $port]]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
        lappend outputs $port
    }
}

# Enables of clock gates end port paths too, but a gate is no register: count them apart
set port_gates 0
foreach pin [sta::get_fanout -from $inputs -endpoints_only -flat] {
    if {[$pin is_top_level_port]} {
        continue
    }
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
        incr port_gates
        continue
    }
    puts $record "port input [get_full_name [$pin instance]]"
}
puts "clock_arrivals: $port_gates clock gate enables on input port paths, which are no registers"
foreach pin [sta::get_fanin -to $outputs -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
        puts $record "port output [get_full_name [$pin instance]]"
    }
}
puts "clock_arrivals: [llength $inputs] inputs and [llength $outputs] outputs traced"

# Pair the registers that launch and capture across the two clocks
foreach {launch capture} {csr_clk clk clk csr_clk} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 1000000 \
        -endpoint_path_count 64 -unique_paths_to_endpoint]
    foreach end $ends {
        set start [[[$end path] start_path] pin]
        puts $record "cross $launch $capture [get_full_name [$start instance]] [get_full_name [[$end pin] instance]]"
    }
    puts "clock_arrivals: [llength $ends] paths from $launch to $capture"
}

puts $record "end"
close $record
