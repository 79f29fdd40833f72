# Port register balance of release 1.2

# The looser slew aim of the tree leaves longer leaf wires, and after routing the stream skid buffers'
# registers were clocked up to 31 ps after the registers' mean at SS, over the 30 ps that ports allow.
# Swap the clock buffers that drive the late port registers, and those above them, to their SLVT twins,
# which keeps every footprint and wire, until each lies within the aim or no LVT buffer is left.
set port_aim 24

proc register_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "port balance: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Find the registers on the stream ports' paths, as the clock report does
set clock_ports [get_ports {clk csr_clk}]
set inputs {}
foreach port [all_inputs] {
    if {$port ni $clock_ports && ![string match scan_* [get_full_name $port]]} {
        lappend inputs $port
    }
}
set outputs [lsearch -all -inline -not -glob [all_outputs] *scan_*]
set port_cells {}
foreach pin [concat [sta::get_fanout -from $inputs -endpoints_only -flat] [sta::get_fanin -to $outputs -startpoints_only -flat]] {
    if {![$pin is_top_level_port] && [string match SDFH* [get_property [$pin instance] ref_name]]} {
        dict set port_cells [get_full_name [$pin instance]] 1
    }
}
if {![dict size $port_cells]} {
    error "port balance: no register found on a port path"
}

# Swap the drivers of the latest port registers, one level of the tree each round
set swapped 0
for {set round 1} {$round <= 4} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set late {}
    set worst -inf
    foreach name [dict keys $port_cells] {
        set pin [get_pins $name/CLK]
        set offset [expr {[register_arrival $pin] - $mean}]
        set worst [expr {max($worst, $offset)}]
        if {$offset > $port_aim} {
            lappend late $pin
        }
    }
    puts [format "port balance: round %d, worst port register %+.1f ps from the clk mean at SS, %d over %d ps" \
        $round $worst [llength $late] $port_aim]
    if {![llength $late]} {
        break
    }
    set drivers {}
    foreach pin $late {
        for {set level 1} {$level <= $round} {incr level} {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {$driver eq ""} {
                break
            }
            set cell [$driver instance]
            if {![string match BUF* [get_property $cell ref_name]]} {
                break
            }
            if {$level == $round} {
                dict set drivers [get_full_name $cell] $cell
            }
            set pin [get_pins -of_objects $cell -filter "direction == input"]
        }
    }
    set changed 0
    dict for {name cell} $drivers {
        set master [get_property $cell ref_name]
        if {![string match BUF*_ASAP7_75t_L $master]} {
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */[regsub {_L$} $master _SL]] 0]
        incr changed
    }
    incr swapped $changed
    if {!$changed} {
        puts "port balance: no LVT clock buffer left above the late port registers"
        break
    }
}
puts "port balance: $swapped clock buffers swapped to SLVT"
