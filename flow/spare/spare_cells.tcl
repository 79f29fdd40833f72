# Spare islands

# Share the settings with the procedures below, since the flow sources this file inside a procedure
global segments row_orient obstacles island_width row_height row_count core_box edge_margin micron \
    site_width search_reach islands
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Island mix, two rows of abutting cells. The flops take only the tie-low net, because their clock,
# scan enable and scan input must hold them off every clock and chain.
set island_rows {
    {{flop_0 SDFHx1} {nand2_0 NAND2x1} {nor2_0 NOR2x1} {and2 AND2x2} {nand3 NAND3x1} {ao22 AO22x1}
     {aoi22 AOI22x1} {xnor2 XNOR2x2} {inv_0 INVx1} {inv_1 INVx1} {tielo TIELOx1}}
    {{flop_1 SDFHx1} {nand2_1 NAND2x1} {nor2_1 NOR2x1} {or2 OR2x2} {nor3 NOR3x1} {oai22 OAI22x1}
     {xor2 XOR2x2} {inv_2 INVx1} {buf BUFx2} {tiehi TIEHIx1}}
}
set high_tied {NOR2x1 NOR3x1 OR2x2 OAI22x1}

# Grid and margins, in microns
set row_pitch 10.0
set island_pitch 20.0
set reach_limit 9.5
set edge_margin 2.0
set search_reach 7.0
set grid_offset {0.0 0.0}

# Read the rows, the blockages and the fixed cells from the floorplan
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_count [expr {([$core yMax] - [$core yMin]) / $row_height}]
for {set index 0} {$index < $row_count} {incr index} {
    set segments($index) {}
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
    lappend segments($index) [list [$box xMin] [$box xMax]]
    set row_orient($index) [$row getOrient]
}
set channels {}
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![$blockage isSoft]} {
        lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# File every obstacle under the rows that it covers
proc add_obstacle {box} {
    global obstacles core_box row_height row_count
    set first [expr {max(([lindex $box 1] - [lindex $core_box 1]) / $row_height, 0)}]
    set last [expr {min(([lindex $box 3] - [lindex $core_box 1] - 1) / $row_height, $row_count - 1)}]
    for {set index $first} {$index <= $last} {incr index} {
        lappend obstacles($index) $box
    }
}
for {set index 0} {$index < $row_count} {incr index} {
    set obstacles($index) {}
}
foreach box [concat $blockage_boxes $fixed_boxes] {
    add_obstacle $box
}
puts [format "spares: %d rows, %d blockages (%d hard), %d fixed cells" [llength [$block getRows]] \
    [llength $blockage_boxes] [llength $channels] [llength $fixed_boxes]]

# Look up the masters and the island's width
set masters {}
set widths {}
foreach row_cells $island_rows {
    set width 0
    foreach cell $row_cells {
        lassign $cell role kind
        set master [$db findMaster ${kind}_ASAP7_75t_L]
        if {$master eq "NULL"} {
            error "spares: no master ${kind}_ASAP7_75t_L"
        }
        dict set masters $role $master
        incr width [$master getWidth]
    }
    lappend widths $width
}
set island_width [tcl::mathfunc::max {*}$widths]

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Tell whether an island fits with its lower row at index and its west edge at x
proc island_fits {index x} {
    global segments island_width row_height row_count core_box obstacles edge_margin micron
    if {$index < 0 || $index + 1 >= $row_count} {
        return 0
    }
    set margin [expr {round($edge_margin * $micron)}]
    set y [expr {[lindex $core_box 1] + $index * $row_height}]
    set box [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_height}]]
    if {[lindex $box 0] < [lindex $core_box 0] + $margin || [lindex $box 2] > [lindex $core_box 2] - $margin ||
        [lindex $box 1] < [lindex $core_box 1] + $margin || [lindex $box 3] > [lindex $core_box 3] - $margin} {
        return 0
    }
    foreach row [list $index [expr {$index + 1}]] {
        set inside 0
        foreach segment $segments($row) {
            if {[lindex $segment 0] <= [lindex $box 0] && [lindex $box 2] <= [lindex $segment 1]} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    foreach row [list $index [expr {$index + 1}]] {
        foreach obstacle $obstacles($row) {
            if {[overlaps $box $obstacle]} {
                return 0
            }
        }
    }
    return 1
}

# Find the free place nearest a point, on rows and sites, within the search reach
proc nearest_place {x y} {
    global core_box row_height site_width island_width search_reach micron
    set reach [expr {round($search_reach * $micron)}]
    set best {}
    set best_distance [expr {2 * $reach + 1}]
    set centre_index [expr {round(($y - [lindex $core_box 1]) / double($row_height)) - 1}]
    set centre_site [expr {round(($x - $island_width / 2 - [lindex $core_box 0]) / double($site_width))}]
    set row_steps [expr {$reach / $row_height + 1}]
    set site_steps [expr {$reach / $site_width + 1}]
    for {set row_step -$row_steps} {$row_step <= $row_steps} {incr row_step} {
        set rise [expr {abs($row_step) * $row_height}]
        if {$rise >= $best_distance} {
            continue
        }
        for {set site_step 0} {$site_step <= $site_steps} {incr site_step} {
            set distance [expr {$rise + $site_step * $site_width}]
            if {$distance >= $best_distance} {
                break
            }
            foreach sign {1 -1} {
                set x_place [expr {[lindex $core_box 0] + ($centre_site + $sign * $site_step) * $site_width}]
                if {[island_fits [expr {$centre_index + $row_step}] $x_place]} {
                    set best [list [expr {$centre_index + $row_step}] $x_place]
                    set best_distance $distance
                    break
                }
            }
        }
    }
    return $best
}

# Claim a place and note the island's two row boxes in microns
set islands {}
proc claim {place} {
    global islands island_width row_height core_box
    lassign $place index x
    set y [expr {[lindex $core_box 1] + $index * $row_height}]
    add_obstacle [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_height}]]
    lappend islands $place
}

# Take the staggered grid, each point at the free place nearest it
set width_um [expr {([lindex $core_box 2] - [lindex $core_box 0]) / double($micron)}]
set height_um [expr {([lindex $core_box 3] - [lindex $core_box 1]) / double($micron)}]
set dropped 0
for {set grid_row 0} {$grid_row * $row_pitch <= $height_um + $row_pitch / 2} {incr grid_row} {
    set offset [expr {($grid_row % 2) * $island_pitch / 2}]
    for {set column 0} {$offset + $column * $island_pitch <= $width_um + $island_pitch / 2} {incr column} {
        set x [expr {[lindex $core_box 0] + round(($offset + $column * $island_pitch + [lindex $grid_offset 0]) * $micron)}]
        set y [expr {[lindex $core_box 1] + round(($grid_row * $row_pitch + [lindex $grid_offset 1]) * $micron)}]
        set place [nearest_place $x $y]
        if {$place eq ""} {
            incr dropped
        } else {
            claim $place
        }
    }
}
puts "spares: [llength $islands] islands on the grid, $dropped grid points without room within $search_reach um"

# Sample the standard-cell area on a 1 um grid: rows outside the pin channels
set samples {}
for {set y_um 0.5} {$y_um < $height_um} {set y_um [expr {$y_um + 1}]} {
    set y [expr {[lindex $core_box 1] + round($y_um * $micron)}]
    set index [expr {int(($y - [lindex $core_box 1]) / $row_height)}]
    if {![info exists segments($index)]} {
        continue
    }
    for {set x_um 0.5} {$x_um < $width_um} {set x_um [expr {$x_um + 1}]} {
        set x [expr {[lindex $core_box 0] + round($x_um * $micron)}]
        set inside 0
        foreach segment $segments($index) {
            if {[lindex $segment 0] <= $x && $x < [lindex $segment 1]} {
                set inside 1
            }
        }
        foreach channel $channels {
            if {[lindex $channel 0] <= $x && $x < [lindex $channel 2] && [lindex $channel 1] <= $y && $y < [lindex $channel 3]} {
                set inside 0
            }
        }
        if {$inside} {
            lappend samples [list $x $y]
        }
    }
}

# Reach of each sample to the nearest island, in dbu
proc island_reach {sample place} {
    global island_width row_height core_box
    lassign $sample x y
    lassign $place index x_island
    set y_island [expr {[lindex $core_box 1] + $index * $row_height}]
    set dx [expr {max($x_island - $x, 0, $x - $x_island - $island_width)}]
    set dy [expr {max($y_island - $y, 0, $y - $y_island - 2 * $row_height)}]
    return [expr {$dx + $dy}]
}
set reaches {}
foreach sample $samples {
    set reach 1e12
    foreach place $islands {
        set reach [expr {min($reach, [island_reach $sample $place])}]
    }
    lappend reaches $reach
}

# Add islands at the farthest samples until every sample is within the reach limit
set limit [expr {round($reach_limit * $micron)}]
set added 0
while {1} {
    set worst [tcl::mathfunc::max {*}$reaches]
    if {$worst <= $limit} {
        break
    }
    set sample [lindex $samples [lsearch -exact $reaches $worst]]
    set place [nearest_place {*}$sample]
    if {$place eq ""} {
        error [format "spares: no room for an island within %.1f um of %.1f %.1f" $search_reach \
            [expr {double([lindex $sample 0]) / $micron}] [expr {double([lindex $sample 1]) / $micron}]]
    }
    claim $place
    incr added
    set updated {}
    foreach sample $samples reach $reaches {
        lappend updated [expr {min($reach, [island_reach $sample $place])}]
    }
    set reaches $updated
}
puts [format "spares: %d islands added where the grid left a point over %.1f um away, worst now %.2f um over %d samples" \
    $added $reach_limit [expr {double([tcl::mathfunc::max {*}$reaches]) / $micron}] [llength $samples]]

# Build each island, its two tie nets, and tie every input
set spare_count 0
set spare_area 0
set number 0
foreach place $islands {
    lassign $place index x_island
    set prefix spare_$number
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set island_insts {}
    foreach cells_of_row $island_rows row [list $index [expr {$index + 1}]] {
        set x $x_island
        set y [expr {[lindex $core_box 1] + $row * $row_height}]
        foreach cell $cells_of_row {
            lassign $cell role kind
            set master [dict get $masters $role]
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            $inst setOrient $row_orient($row)
            $inst setLocation $x $y
            set box [$inst getBBox]
            if {[$box xMin] != $x || [$box yMin] != $y} {
                $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
            }
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr spare_count
            incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
            lappend island_insts [list $inst $kind]
        }
    }
    foreach member $island_insts {
        lassign $member inst kind
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$kind eq "TIEHIx1"} {
                $iterm connect $high
            } elseif {$kind eq "TIELOx1"} {
                $iterm connect $low
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {$kind in $high_tied ? $high : $low}]
            }
        }

        # Keep repair and sizing off every spare but the flops, which the tree builder must be free to read
        if {$kind ne "SDFHx1"} {
            $inst setDoNotTouch 1
        }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr number
}
global_connect
puts [format "spares: %d islands of %d cells, %d cells in %.1f um2" [llength $islands] \
    [expr {$spare_count / max([llength $islands], 1)}] $spare_count [expr {double($spare_area) / $micron / $micron}]]
