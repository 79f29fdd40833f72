# Layout netlist for the equivalence check

set_thread_count 4

# Read the layout
if {[info exists ::env(DB_FILE)]} {
    read_db $::env(DB_FILE)
} else {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    read_verilog $::env(VERILOG_FILE)
    link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "netlist: [llength [$block getInsts]] instances, $scan_flops scan flops"

# Take the scan outputs off the copy, since the chains drive them and the source ties them low
if {$scan_flops > 0} {
    set removed 0
    foreach bterm [$block getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            set net [$bterm getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    puts "netlist: $removed scan outputs taken off"
}

# Leave out cells with no signal pins, which have no Liberty view
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
