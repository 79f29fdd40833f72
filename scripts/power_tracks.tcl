# Routing tracks taken by the power grid

read_db $::env(DB_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / 1000.0}]
set core_height [expr {[$core dy] / 1000.0}]

# Add up the supply shapes on each layer, strap or via, within the core
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set covered($layer) 0.0
    set spans($layer) {}
}
proc add_box {layer x_low y_low x_high y_high} {
    global covered spans
    if {[info exists covered($layer)]} {
        set covered($layer) [expr {$covered($layer) + ($x_high - $x_low) / 1000.0 * ($y_high - $y_low) / 1000.0}]
        lappend spans($layer) [list $x_low $y_low $x_high $y_high]
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] x y
                foreach via_shape [$via getBoxes] {
                    if {[[$via_shape getTechLayer] getType] eq "ROUTING"} {
                        add_box [[$via_shape getTechLayer] getName] [expr {$x + [$via_shape xMin]}] \
                            [expr {$y + [$via_shape yMin]}] [expr {$x + [$via_shape xMax]}] [expr {$y + [$via_shape yMax]}]
                    }
                }
            } else {
                add_box [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# Count the tracks that some supply shape crosses, since a track cut by a via stack serves only short
# wires
proc touched_tracks {boxes horizontal pitch} {
    set intervals {}
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        lappend intervals [expr {$horizontal ? [list $y_low $y_high] : [list $x_low $x_high]}]
    }
    set count 0
    set reach -1
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        set first [expr {max(int(ceil(double($low) / $pitch)), $reach + 1)}]
        set last [expr {int(floor(double($high) / $pitch))}]
        if {$last >= $first} {
            incr count [expr {$last - $first + 1}]
            set reach $last
        }
    }
    return $count
}

# Express each share as the tracks that it takes across the core
puts [format "%-6s %-10s %7s %8s %14s %14s" layer direction pitch area "tracks (area)" "tracks cut"]
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
    set tech_layer [$tech findLayer $layer]
    set direction [$tech_layer getDirection]
    set pitch [expr {[$tech_layer getPitch] / 1000.0}]
    set span [expr {$direction eq "HORIZONTAL" ? $core_height : $core_width}]
    set share [expr {$covered($layer) / ($core_width * $core_height)}]
    set cut [touched_tracks $spans($layer) [expr {$direction eq "HORIZONTAL"}] [$tech_layer getPitch]]
    puts [format "%-6s %-10s %7.3f %7.1f%% %6.0f of %5.0f %6d of %5.0f" $layer [string tolower $direction] $pitch \
        [expr {100 * $share}] [expr {$share * $span / $pitch}] [expr {$span / $pitch}] $cut [expr {$span / $pitch}]]
}
