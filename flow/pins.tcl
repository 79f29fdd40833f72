# Pin regions

set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# Find the inner edges of the two macro rows
set south_top [$die yMin]
set south_east [$die xMin]
set north_bottom [$die yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
        set south_top [expr {max($south_top, [$box yMax])}]
        set south_east [expr {max($south_east, [$box xMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
set south_top [ord::dbu_to_microns $south_top]
set south_east [ord::dbu_to_microns $south_east]
set north_bottom [ord::dbu_to_microns $north_bottom]

# Place the input streams on the west edge between the macro rows
set west_low [expr {$south_top + 2.0}]
set west_high [expr {$north_bottom - 2.0}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names {cam_* rnd_*}
puts "pins: streams in on the west edge from $west_low to $west_high um"

# Place the output stream on the east edge
set_io_pin_constraint -region right:* -pin_names {out_*}

# Place the register port, clocks, resets and scan on the south edge, just east of the south macro row
set south_pins [get_ports {csr_* clk csr_clk rst_n csr_rst_n scan_*}]
set south_low [expr {$south_east + 4.0}]
set south_high [expr {$south_low + max(30.0, 0.4 * [llength $south_pins])}]
set_io_pin_constraint -region bottom:$south_low-$south_high -pin_names {csr_* clk csr_clk rst_n csr_rst_n scan_*}
puts "pins: [llength $south_pins] pins on the south edge from $south_low to $south_high um"
