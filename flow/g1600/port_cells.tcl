# Port cells at their pins

# Move each port's own buffer, inverter or tie next to its pin ahead of legalizing. Placement and the
# port buffering that follows it leave some of them up to 12 um inside the core.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
set others {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk csr_clk}} {
        continue
    }
    set iterms [$net getITerms]
    if {![llength $iterms]} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
        lappend others [$bterm getName]
        continue
    }

    # Take the place inside the core nearest the pin
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
    $inst setLocation $x $y
    incr moved
}
puts "port cells: $moved moved to their pins, [llength $others] ports without a lone cell: $others"
