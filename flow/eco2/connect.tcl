# ECO 2 connections on the routed 1.4 block

read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set results $::env(ECO2_RESULTS)
set used_cells {}
set changed_nets {}
set mapping {}

# Find a register of the frozen netlist by name
proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no register $name"
    }
    return $inst
}

# Give the net on a pin, which must be connected
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco2: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Give the cell that drives a net, or NULL
proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getInst]
}

proc master_of {inst} {
    [$inst getMaster] getName
}

# Walk back from a net through buffers to the net that a logic cell drives
proc through_buffers {net} {
    while {1} {
        set cell [driver_of $net]
        if {$cell eq "NULL" || ![regexp {^(BUF|HB)} [master_of $cell]]} {
            return $net
        }
        set net [pin_net $cell A]
    }
}

# Tell whether a net is an inverted copy of another, through buffers and one inverter
proc inverted_from {net source} {
    set cell [driver_of [through_buffers $net]]
    if {$cell eq "NULL" || ![string match INV* [master_of $cell]]} {
        return 0
    }
    expr {[through_buffers [pin_net $cell A]] eq $source}
}

# Give the input pins of a cell, by name
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $pins
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [centre_of $inst] cx cy
        incr x $cx
        incr y $cy
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc microns {dbu} {
    expr {double($dbu) / $::micron}
}

proc note_net {net} {
    dict set ::changed_nets [$net getName] $net
}

# Read the islands: each spare's tie nets and whether every cell is still unused
proc spare_is_unused {inst island} {
    set ties [list spare_${island}_low spare_${island}_high]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni $ties} {
                return 0
            }
        } elseif {[string match TIE* [master_of $inst]]} {
            continue
        } elseif {$net ne "NULL"} {
            return 0
        }
    }
    return 1
}

set islands {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_(.+)$} [$inst getName] -> island role]} {
        dict set islands $island $role $inst
    }
}
puts "eco2: [dict size $islands] spare islands"

# Take the nearest island to a point that has every role free, and claim those roles
proc take_island {point roles function} {
    set best {}
    set best_distance 1e18
    dict for {island cells} $::islands {
        set free 1
        foreach role $roles {
            if {![dict exists $cells $role] || [dict exists $::used_cells [[dict get $cells $role] getName]] ||
                ![spare_is_unused [dict get $cells $role] $island]} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set reach [distance $point [centre_of [dict get $cells tielo]]]
        if {$reach < $best_distance} {
            set best $island
            set best_distance $reach
        }
    }
    if {$best eq ""} {
        error "eco2: no island with [join $roles {, }] free for $function"
    }
    puts [format "eco2: island %s for %s, %.1f um away" $best $function [microns $best_distance]]
    return $best
}

# Put a spare cell to use: connect its pins, tie the rest low or high on its island, and note it
proc use_spare {island role function point connections} {
    set inst [dict get $::islands $island $role]
    set block [ord::get_db_block]
    $inst setDoNotTouch 0
    foreach net [list [$block findNet spare_${island}_low] [$block findNet spare_${island}_high]] {
        $net setDoNotTouch 0
        note_net $net
    }
    dict for {pin net} $connections {
        if {$net in {low high}} {
            set net [$block findNet spare_${island}_$net]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco2: [$inst getName] has no pin $pin"
        }
        $iterm disconnect
        $iterm connect $net
        note_net $net
    }
    dict set ::used_cells [$inst getName] [list [master_of $inst] $island $function \
        [microns [distance $point [centre_of $inst]]]]
    return $inst
}

# Make a net of the change
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] eco2_$name]
    if {$net eq "NULL"} {
        error "eco2: cannot make net eco2_$name"
    }
    note_net $net
    return $net
}

# Move one pin of an existing cell to another net
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    note_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    note_net $net
}

# Clear request registers of the register file: their data gates share the STATUS write decode, and each
# ANDs one write data bit with the register-file reset's inverse
set requests [lmap bit {0 1 2} {register "u_csr_regfile.clear_request\[$bit\]\$_SDFF_PP0_"}]
set request_gates [lmap inst $requests {driver_of [through_buffers [pin_net $inst D]]}]
set decode {}
foreach gate $request_gates {
    set nets [lmap {pin net} [input_pins $gate] {set net}]
    set decode [expr {$decode eq "" ? $nets : [lmap net $decode {expr {$net in $nets ? $net : [continue]}}]}]
}
if {[llength $decode] != 1} {
    error "eco2: the clear request gates share [llength $decode] nets, not one STATUS write decode"
}
set write_decode [lindex $decode 0]
set data_term [lindex [lmap {pin net} [input_pins [lindex $request_gates 0]] {expr {$net ne $write_decode ? $net : [continue]}}] 0]
set data_gate [driver_of [through_buffers $data_term]]
set write_bit1 [pin_net [register "u_csr_regfile.write_data\[1\]\$_DFFE_PP_"] QN]
set csr_reset_n {}
dict for {pin net} [input_pins $data_gate] {
    if {![inverted_from $net $write_bit1]} {
        set csr_reset_n $net
    }
}
if {$csr_reset_n eq ""} {
    error "eco2: no register-file reset term beside write data bit 1"
}
set write_bit4_n [pin_net [register "u_csr_regfile.write_data\[4\]\$_DFFE_PP_"] QN]
puts "eco2: STATUS write decode [$write_decode getName], register-file reset term [$csr_reset_n getName]"

# Delayed copies of the requests in the core: a NOR of the request's inverted output and the core reset
set delayed [lmap bit {0 1 2} {register "u_stripe_control.clear_request_q\[$bit\]\$_SDFF_PP0_"}]
set delay_gate [driver_of [through_buffers [pin_net [lindex $delayed 0] D]]]
if {![string match NOR2* [master_of $delay_gate]]} {
    error "eco2: the delayed request bit 0 is not a NOR2 of request and reset"
}
set request0_n [pin_net [lindex $requests 0] QN]
set core_reset {}
dict for {pin net} [input_pins $delay_gate] {
    if {$net ne $request0_n} {
        set core_reset $net
    }
}
set reset_inverter [driver_of [through_buffers $core_reset]]
if {![string match INV* [master_of $reset_inverter]]} {
    error "eco2: the core reset of the delayed requests is not an inverted reset register output"
}
set core_reset_n [through_buffers [pin_net $reset_inverter A]]
puts "eco2: core reset [$core_reset getName], its inverse [$core_reset_n getName]"

# Stripe end: the hold term of the busy register, an inverted AND of the draining register and the empty
# pipeline and FIFO
set busy [register "u_stripe_control.busy\$_SDFFE_PP0P_"]
set busy_n [pin_net $busy QN]
set busy_gate [driver_of [through_buffers [pin_net $busy D]]]
set stripe_end {}
dict for {pin net} [input_pins $busy_gate] {
    if {![string match A* $pin] || $net eq $core_reset_n || [inverted_from $net $busy_n]} {
        continue
    }
    set inverter [driver_of [through_buffers $net]]
    if {$inverter ne "NULL" && [string match INV* [master_of $inverter]]} {
        set stripe_end [through_buffers [pin_net $inverter A]]
    }
}
if {$stripe_end eq ""} {
    error "eco2: no stripe end term in the busy register's data gate"
}
set draining_n [pin_net [register "u_stripe_control.draining\$_SDFFE_PP0P_"] QN]
set end_gate [driver_of $stripe_end]
set from_draining 0
dict for {pin net} [input_pins $end_gate] {
    if {[inverted_from $net $draining_n]} {
        set from_draining 1
    }
}
if {!$from_draining} {
    error "eco2: the stripe end term [$stripe_end getName] does not take the draining register"
}
puts "eco2: stripe end [$stripe_end getName]"

# STATUS read decode: the term that the read of error flag 0 into read data bit 1 is ANDed with
set flag0_n [pin_net [register "u_stripe_control.error_flags\[0\]\$_SDFF_PP0_"] QN]
set read_bit1 [register "u_csr_regfile.csr_rdata\[1\]\$_SDFFE_PP0P_"]
set status_read {}
set frontier [list [through_buffers [pin_net $read_bit1 D]]]
set seen {}
while {[llength $frontier] && $status_read eq ""} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set gate [driver_of $net]
    if {$gate eq "NULL" || [dict exists $seen [$gate getName]] || [regexp {^(SDF|DFF|ICG)} [master_of $gate]]} {
        continue
    }
    dict set seen [$gate getName] 1
    set pins [input_pins $gate]
    dict for {pin input} $pins {
        if {[inverted_from $input $flag0_n]} {
            set group [string index $pin 0]
            dict for {other other_net} $pins {
                if {$other ne $pin && [string index $other 0] eq $group && $other_net ne $input} {
                    set status_read $other_net
                }
            }
        }
        lappend frontier $input
    }
}
if {$status_read eq ""} {
    error "eco2: no STATUS read term beside error flag 0 in read data bit 1"
}
puts "eco2: STATUS read decode [$status_read getName]"

# Read data bit 4: a NOR of the register-file reset and the inverted read value, which STATUS leaves at 0
set read_bit4 [register "u_csr_regfile.csr_rdata\[4\]\$_SDFFE_PP0P_"]
set read_gate [driver_of [through_buffers [pin_net $read_bit4 D]]]
if {![string match NOR2* [master_of $read_gate]]} {
    error "eco2: read data bit 4 is not a NOR2 of reset and read value"
}
set read_value_pin {}
dict for {pin net} [input_pins $read_gate] {
    set cell [driver_of [through_buffers $net]]
    if {$cell ne "NULL" && ![string match INV* [master_of $cell]]} {
        set read_value_pin $pin
    }
}
if {$read_value_pin eq ""} {
    error "eco2: no read value input on read data bit 4's gate"
}
set read_value_n [pin_net $read_gate $read_value_pin]
puts "eco2: read data bit 4 takes [$read_value_n getName] on [$read_gate getName]/$read_value_pin"

# Clock leaves of the registers that each new flop joins
set csr_leaf [pin_net [lindex $requests 0] CLK]
set core_leaf [pin_net [lindex $delayed 0] CLK]
foreach inst [concat $requests $delayed] leaf [list $csr_leaf $csr_leaf $csr_leaf $core_leaf $core_leaf $core_leaf] {
    if {[pin_net $inst CLK] ne $leaf} {
        error "eco2: [$inst getName] is on another leaf than its neighbours"
    }
}
foreach leaf [list $csr_leaf $core_leaf] {
    set path [$leaf getName]
    set net $leaf
    while {[set cell [driver_of $net]] ne "NULL"} {
        lappend path "[$cell getName] ([master_of $cell])"
        set net [pin_net $cell [expr {[string match ICG* [master_of $cell]] ? "CLK" : "A"}]]
    }
    puts "eco2: clock leaf [join $path { <- }] <- [$net getName]"
}

# Chains of 1.4
set chain_of {}
set chains {}
set record [open $::env(ECO2_CHAINS)]
foreach line [split [string trim [read $record]] "\n"] {
    # Keep each name as the list writes it, with its brackets escaped as in the layout
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
        error "eco2: unreadable line '$line' in $::env(ECO2_CHAINS)"
    }
    dict lappend chains $chain $name
    dict set chain_of $name $chain
}
close $record

# Break the hop of the given chains that passes nearest a flop: the hop's scan input moves to the flop's
# output, and the flop takes the hop's old net and the scan enable of the hop's far end
proc stitch {flop chain_choices enable} {
    set block [ord::get_db_block]
    set point [centre_of $flop]
    set best {}
    set best_cost 1e18
    foreach chain $chain_choices {
        set names [dict get $::chains $chain]
        for {set index 1} {$index < [llength $names]} {incr index} {
            set previous [$block findInst [lindex $names [expr {$index - 1}]]]
            set next [$block findInst [lindex $names $index]]
            set cost [expr {[distance [centre_of $previous] $point] + [distance $point [centre_of $next]] -
                            [distance [centre_of $previous] [centre_of $next]]}]
            if {$cost < $best_cost} {
                set best [list $chain $index $previous $next]
                set best_cost $cost
            }
        }
    }
    lassign $best chain index previous next
    set hop [pin_net $next SI]
    if {[through_buffers $hop] ne [pin_net $previous QN]} {
        error "eco2: the hop into [$next getName] does not come from [$previous getName]"
    }
    set enable_loads [llength [$enable getITerms]]
    if {$enable_loads > 100} {
        error "eco2: scan enable [$enable getName] already has $enable_loads pins"
    }
    # Drive a long hop's two legs from spare buffers, so that neither functional output carries its wire
    set flop_out [pin_net $flop QN]
    if {$best_cost > [expr {round($::long_hop * $::micron)}]} {
        set name [$flop getName]
        set island [take_island [centre_of $previous] {buf} "the scan leg into $name"]
        set leg_in [add_net scan_in_[string map {spare_ {}} $name]]
        use_spare $island buf "scan leg into $name" [centre_of $previous] [dict create A $hop Y $leg_in]
        set hop $leg_in
        set island [take_island $point {buf} "the scan leg out of $name"]
        set leg_out [add_net scan_out_[string map {spare_ {}} $name]]
        use_spare $island buf "scan leg out of $name" $point [dict create A $flop_out Y $leg_out]
        set flop_out $leg_out
    }
    move_pin $next SI $flop_out
    foreach {pin net} [list SI $hop SE $enable] {
        move_pin $flop $pin $net
    }
    dict set ::chains $chain [linsert [dict get $::chains $chain] $index [$flop getName]]
    puts [format "eco2: %s into chain %s between %s and %s (%.1f um more wire), scan enable %s" [$flop getName] \
        $chain [$previous getName] [$next getName] [microns $best_cost] [$enable getName]]
    lappend ::hops [list [$flop getName] $chain [$previous getName] [$next getName] [microns $best_cost] [$enable getName]]
}

# Islands beside the clear request registers and their delayed copies, and beside read data bit 4
set csr_point [mean_centre $requests]
set core_point [mean_centre $delayed]
set read_point [mean_centre [list $read_bit4 [driver_of [through_buffers $read_value_n]] [driver_of [through_buffers $status_read]]]]
set core_island [take_island $core_point {flop_0 flop_1 nor2_0 inv_0 inv_1 nand2_0 ao22 and2} "the core flops"]
foreach role {flop_0 flop_1 nor2_0 inv_0 inv_1 nand2_0 ao22 and2} {
    dict set used_cells [[dict get $islands $core_island $role] getName] reserved
}
set pad_island [take_island $core_point {inv_0 inv_1 buf} "the hold pad of the delayed request"]
foreach role {inv_0 inv_1 buf} {
    dict set used_cells [[dict get $islands $pad_island $role] getName] reserved
}
set csr_island [take_island $csr_point {flop_0 nand2_0 nor2_0} "the request flop"]
foreach role {flop_0 nand2_0 nor2_0} {
    dict set used_cells [[dict get $islands $csr_island $role] getName] reserved
}
set read_island [take_island $read_point {nand2_1 and2} "the read of the flag"]
foreach role {nand2_1 and2} {
    dict set used_cells [[dict get $islands $read_island $role] getName] reserved
}
set used_cells {}

# Nets of the change
set request_n [add_net clear_request_3_n]
set request_d [add_net clear_request_3_d]
set request_enable_n [add_net clear_request_3_enable_n]
set delayed_n [add_net clear_request_q_3_n]
set delayed_d [add_net clear_request_q_3_d]
set request [add_net clear_request_3]
set request_pad_1 [add_net clear_request_3_pad_1]
set request_pad_2 [add_net clear_request_3_pad_2]
set request_late_n [add_net clear_request_3_late_n]
set pulse_n [add_net clear_pulse_3_n]
set done_n [add_net stripe_done_n]
set done [add_net stripe_done]
set done_next [add_net stripe_done_next]
set done_d [add_net stripe_done_d]
set read_term_n [add_net status_stripe_done_n]
set read_value4_n [add_net read_value_4_n]

# Request bit 3 in the register file: write data bit 4 under the STATUS write decode and out of reset
set request_flop [dict get $islands $csr_island flop_0]
use_spare $csr_island nand2_0 "request enable" $csr_point [dict create A $write_decode B $csr_reset_n Y $request_enable_n]
use_spare $csr_island nor2_0 "request data" $csr_point [dict create A $write_bit4_n B $request_enable_n Y $request_d]
use_spare $csr_island flop_0 "clear_request\[3\]" $csr_point [dict create CLK $csr_leaf D $request_d QN $request_n]

# Delayed copy and stripe-done flag in the core
set delayed_flop [dict get $islands $core_island flop_0]
set done_flop [dict get $islands $core_island flop_1]
# The request reaches its delayed copy in one gate, which misses hold at FF against the 28 ps of the
# crossing, so it passes an inverter pair and a buffer first
use_spare $pad_island inv_0 "hold pad of the delayed request" $core_point [dict create A $request_n Y $request_pad_1]
use_spare $pad_island inv_1 "hold pad of the delayed request" $core_point [dict create A $request_pad_1 Y $request_pad_2]
use_spare $pad_island buf "hold pad of the delayed request" $core_point [dict create A $request_pad_2 Y $request_late_n]
use_spare $core_island nor2_0 "delayed request data" $core_point [dict create A $request_late_n B $core_reset Y $delayed_d]
use_spare $core_island flop_0 "clear_request_q\[3\]" $core_point [dict create CLK $core_leaf D $delayed_d QN $delayed_n]
use_spare $core_island inv_0 "request in the core" $core_point [dict create A $request_n Y $request]
use_spare $core_island nand2_0 "clear pulse" $core_point [dict create A $request B $delayed_n Y $pulse_n]
use_spare $core_island inv_1 "flag" $core_point [dict create A $done_n Y $done]
use_spare $core_island ao22 "flag set or held" $core_point [dict create A1 $done A2 $pulse_n B1 $stripe_end B2 high Y $done_next]
use_spare $core_island and2 "flag out of reset" $core_point [dict create A $done_next B $core_reset_n Y $done_d]
use_spare $core_island flop_1 "stripe_done" $core_point [dict create CLK $core_leaf D $done_d QN $done_n]

# The flag into read data bit 4 under the STATUS read decode
use_spare $read_island nand2_1 "STATUS read of the flag" $read_point [dict create A $status_read B $done Y $read_term_n]
use_spare $read_island and2 "read value bit 4" $read_point [dict create A $read_value_n B $read_term_n Y $read_value4_n]
move_pin $read_gate $read_value_pin $read_value4_n

# Stitch the request flop into the csr_clk chain and the core flops into two core chains of 983 flops. A hop
# that adds more than 20 um of wire gets a spare buffer at each end.
set long_hop 20.0
set hops {}
stitch $request_flop {15} [pin_net [lindex $requests 0] SE]
set short_chains {}
foreach chain {10 11 12 13 14} {
    if {[llength [dict get $chains $chain]] == 983} {
        lappend short_chains $chain
    }
}
if {[llength $short_chains] < 2} {
    error "eco2: chains 10 to 14 hold only [llength $short_chains] chains of 983 flops"
}
stitch $delayed_flop $short_chains [pin_net [lindex $delayed 0] SE]
stitch $done_flop [lmap chain $short_chains {expr {$chain ne [lindex $hops end 1] ? $chain : [continue]}}] \
    [pin_net [lindex $delayed 0] SE]

# Keep repair and sizing off the used spares but the flops, as off every other spare
foreach name [dict keys $used_cells] {
    set inst [$block findInst $name]
    if {[master_of $inst] ne "SDFHx1_ASAP7_75t_L"} {
        $inst setDoNotTouch 1
    }
}
foreach island [lsort -unique [lmap entry [dict values $used_cells] {lindex $entry 1}]] {
    foreach suffix {low high} {
        [$block findNet spare_${island}_$suffix] setDoNotTouch 1
    }
}

# Write the spares used, the chain list and the changed nets
set record [open $results/eco2_spares.csv w]
puts $record "instance,master,island,function,distance_um"
dict for {name entry} $used_cells {
    lassign $entry master island function reach
    puts $record [format "%s,%s,%s,%s,%.1f" $name $master $island $function $reach]
}
close $record
set record [open $results/scan_chains.txt w]
dict for {chain names} $chains {
    foreach name $names {
        puts $record "$chain $name"
    }
}
close $record
set record [open $results/eco2_hops.txt w]
foreach hop $hops {
    puts $record $hop
}
close $record

# Write the cells and nets that repair and sizing must leave alone, which the DEF does not carry, for the
# database that the routed DEF becomes
set record [open $results/eco2_dont_touch.txt w]
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        puts $record "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        puts $record "net [$net getName]"
    }
}
close $record

# Write the name that the synthesis of the patched RTL gives each new register, from the names of the
# registers beside it, for the equivalence proof's copy of the netlist
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}
set record [open $results/eco2_registers.txt w]
puts $record "[$request_flop getName] [string map {{[2]} {[3]}} [plain_name [lindex $requests 2]]]"
puts $record "[$delayed_flop getName] [string map {{[2]} {[3]}} [plain_name [lindex $delayed 2]]]"
puts $record "[$done_flop getName] [string map {{error_flags[0]} stripe_done} \
    [plain_name [register "u_stripe_control.error_flags\[0\]\$_SDFF_PP0_"]]]"
close $record

# Take the wires off every changed net, which the scratch session routes again
set record [open $results/eco2_nets.txt w]
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $record $name
}
close $record
puts "eco2: [dict size $used_cells] spare cells used, [dict size $changed_nets] nets changed"

# Save the patched database, and its DEF for the scratch routing session
write_db $results/eco2_connected.odb
write_def $results/eco2_connected.def
