# Port buffers at their pins

# Give every input port one buffer or inverter next to its pin, move each output port's own buffer next
# to its pin, and keep them and the port nets from later repair. The placer pulls port buffers towards their loads and timing repair replaces some of them, and
# up to 23 ps of port wire then lay behind the pin, which a Liberty model of the block gives the top as a
# lumped load.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
set inserted 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk csr_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }

    # Find the place inside the core at the pin's height or position along the edge
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 4 * $row_height)}]
    set y [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]

    # Move an output's own buffer
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [[lindex $iterms 0] getInst]
        if {[llength $iterms] == 1 && [string match BUF* [[$driver getMaster] getName]]} {
            $driver setLocation $x $y
            $driver setDoNotTouch 1
            $net setDoNotTouch 1
            incr moved
        }
        continue
    }

    # Move a lone buffer or inverter, else put a new buffer in front of the loads
    set first [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [regexp {^(BUF|INV)} [[$first getMaster] getName]]} {
        $first setLocation $x $y
        set buffer $first
        incr moved
    } else {
        set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name port_buffer -net_name port_net]
        if {[catch {$buffer getName}]} {
            set buffer [$block findInst [get_full_name $buffer]]
        }
        incr inserted
    }
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
puts "port_buffers: $moved port buffers moved to their pins, $inserted inserted there"
