# Clock tree preparation

# Estimate clock wires as M5, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their net before the tree is built. The tree builder would otherwise give the
# macros a tree of their own, clocked well before the flops.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    lappend ::sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
}
puts "cts: [llength $::sram_clocks] SRAM clock pins taken off the tree"
