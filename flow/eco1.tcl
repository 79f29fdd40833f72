# ECO 1 on the routed 1.0 block

# Hold the margins of the 1.0 timing ECO stage
set setup_margin 10
set hold_margin 14

# Cells of the change, none of which the flow bars
set and4_master AND4x1_ASAP7_75t_L
set inverter_master INVx2_ASAP7_75t_L
set and2_master AND2x2_ASAP7_75t_L

# Extract the wires once for each corner, and time each corner with its own SPEF
proc read_parasitics {stage} {
    foreach corner {slow fast} {
        set spef $::env(OBJECTS_DIR)/eco1_${stage}_${corner}.spef
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
        read_spef -corner $corner $spef
    }
}

# Count the endpoints under a margin at one corner
proc count_misses {side corner margin} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -slack_max $margin -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }
    set count [regexp -all -line {\((MET|VIOLATED)\)\s*$} $text]
    if {!$count && ![string match "*No paths found*" $text]} {
        error "eco1: no endpoint count in the $side report at $corner"
    }
    return $count
}

# Print the worst slacks and the misses at both corners, and return the misses
proc report_margins {stage} {
    set misses 0
    foreach corner {slow fast} {
        set setup [worst_slack -max -scene $corner]
        set hold [worst_slack -min -scene $corner]
        set setup_misses [count_misses max $corner $::setup_margin]
        set hold_misses [count_misses min $corner $::hold_margin]
        puts [format "eco1: %-7s %-4s  setup %+7.2f ps, %4d under %d ps   hold %+7.2f ps, %4d under %d ps" \
            $stage $corner $setup $setup_misses $::setup_margin $hold $hold_misses $::hold_margin]
        incr misses [expr {$setup_misses + $hold_misses}]
    }
    return $misses
}

# Give the worst slack into a set of pins at one corner
proc slack_into {pins side corner} {
    set path [find_timing_paths -to $pins -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $path]} {
        error "eco1: no $side path through [llength $pins] pins at $corner"
    }
    return [get_property [lindex $path 0] slack]
}

# Print the worst setup and hold slack into the changed registers at both corners
proc report_changed_paths {stage pins} {
    foreach corner {slow fast} {
        puts [format "eco1: %-6s %-4s  into the cleared depth bits: setup %+7.2f ps, hold %+7.2f ps" $stage $corner \
            [slack_into $pins max $corner] [slack_into $pins min $corner]]
    }
}

# Give a cell's master, place and orientation
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

# Record the state of every cell by name
proc record_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    return $cells
}

# Give the centre of a set of cells, in database units
proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Make a cell of the change beside a set of cells, and connect its pins by name
proc add_cell {master name near connections} {
    set db_master [[ord::get_db] findMaster $master]
    if {$db_master eq "NULL"} {
        error "eco1: no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $db_master $name]
    if {$inst eq "NULL"} {
        error "eco1: cannot make $name"
    }
    $inst setLocation {*}[centre_of $near]
    $inst setPlacementStatus PLACED
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco1: $master has no pin $pin"
        }
        $iterm connect $net
    }
    lappend ::eco1_cells $inst
    return $inst
}

# Make a net of the change
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco1: cannot make net $name"
    }
    lappend ::eco1_nets $net
    return $net
}

# Read both corners and the routed 1.0 block
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the constraints after the wires, so that the port budgets count from the routed clock arrivals
read_parasitics before
set ::clock_tree_built 1
source $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Find the depth bits of both pixels of the input register, by name
set pixels {}
foreach pixel {0 1} {
    set flops {}
    for {set bit 24} {$bit < 40} {incr bit} {
        set name "u_compare_stage.cam1\[[expr {$pixel * 40 + $bit}]\]\$_DFF_P_"
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco1: no register $name"
        }
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            error "eco1: $name has no data net"
        }
        lappend flops $inst
    }
    dict set pixels $pixel $flops
}
set depth_pins [lmap inst [concat {*}[dict values $pixels]] {get_pins "[$inst getName]/D"}]
puts "eco1: [llength $depth_pins] depth bits found in the input register"
report_changed_paths before $depth_pins
set misses_before [report_margins before]

# Take the fillers out and record the cells
remove_fillers
set original [record_cells]
global_route -start_incremental

# Clear each pixel's depth when all 16 bits are set: four groups of four, their AND, and a gate in
# front of each register
set eco1_cells {}
set eco1_nets {}
set touched {}
dict for {pixel flops} $pixels {
    set prefix eco1_far_depth_$pixel
    set data_nets [lmap inst $flops {[$inst findITerm D] getNet}]
    foreach net $data_nets {
        dict set touched [$net getName] $net
    }

    # Detect 65,535
    set groups {}
    for {set group 0} {$group < 4} {incr group} {
        set members [lrange $flops [expr {$group * 4}] [expr {$group * 4 + 3}]]
        set nets [lrange $data_nets [expr {$group * 4}] [expr {$group * 4 + 3}]]
        set group_net [add_net ${prefix}_ones_$group]
        add_cell $and4_master ${prefix}_group_$group $members \
            [dict create A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3] Y $group_net]
        lappend groups $group_net
    }
    set ones_net [add_net ${prefix}_ones]
    add_cell $and4_master ${prefix}_all $flops \
        [dict create A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3] Y $ones_net]
    set keep_net [add_net ${prefix}_keep]
    add_cell $inverter_master ${prefix}_invert $flops [dict create A $ones_net Y $keep_net]

    # Gate each bit into its register
    set bit [expr {$pixel * 40 + 24}]
    foreach inst $flops net $data_nets {
        set data_pin [$inst findITerm D]
        $data_pin disconnect
        set cleared [add_net ${prefix}_bit_$bit]
        add_cell $and2_master ${prefix}_clear_$bit [list $inst] [dict create A $net B $keep_net Y $cleared]
        $data_pin connect $cleared
        incr bit
    }
}
puts "eco1: [llength $eco1_cells] cells and [llength $eco1_nets] nets added"

# Legalize the new cells around the rest, locked for the while
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $eco1_cells $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Check that no start cell moved, and give the distance of each new cell from its first load
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original $name] && [dict get $original $name] ne [cell_state $inst]} {
        incr moved
    }
}
if {$moved} {
    error "eco1: legalization moved $moved cells of the 1.0 block"
}
foreach inst $eco1_cells {
    set box [$inst getBBox]
    puts [format "eco1:   %-32s %-20s at %8.3f %8.3f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double([ord::microns_to_dbu 1.0])}] [expr {[$box yMin] / double([ord::microns_to_dbu 1.0])}]]
}

# Destroy the wires of the data nets, whose loads changed, and route them and the new nets
foreach net $eco1_nets {
    dict set touched [$net getName] $net
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco1: [dict size $touched] nets to route"
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_eco1_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
set record [open $drc_report]
set text [read $record]
close $record
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} {
    error "eco1: $drc_report holds no violation that can be counted"
}
puts "eco1: detailed routing ended with $violations violations"
if {$violations} {
    error "eco1: detailed routing left $violations violations, listed in $drc_report"
}

# Check that every touched net is wired again
set unrouted 0
dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
if {$unrouted} {
    error "eco1: $unrouted touched nets have no wire"
}

# Time the change on the extracted wires
read_parasitics after
report_changed_paths after $depth_pins
set misses [report_margins after]
if {$misses > $misses_before} {
    error "eco1: $misses endpoint checks miss the margins, against $misses_before before the change"
}

# Check antennas and fill the rows again
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco1_antennas.log]
if {$antennas} {
    error "eco1: $antennas nets break the antenna rules"
}
filler_placement $::env(FILL_CELLS)
check_placement

# Write the ECO for the final report
global_connect
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_db $::env(RESULTS_DIR)/6_1_fill.odb
