# Detailed placement hook of the 1.6 GHz speed grade

source flow/summary.tcl

# Fix each port's own buffer, inverter or tie where it stands at its pin. Only placed, the later steps'
# legalizing moved them up to 8 um away from their pins in release 1.2.
set block [ord::get_db_block]
set fixed 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk csr_clk}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr fixed
        }
    }
}
puts "port cells: $fixed fixed at their pins"
