# Scan flop swap of release 1.2, and the scan enable of the clock gates that synthesis adds

source flow/scan_swap.tcl

# The source's own gates take scan_en through their test enable. Those that synthesis adds come with the
# test enable tied low, so in shift their registers would get no clock: give them scan_en too, and take
# out the tie cells that then drive nothing.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set gates 0
set rewired 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable} {
        continue
    }
    if {$net eq "NULL"} {
        error "scan: clock gate [$inst getName] has no test enable net"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "scan: clock gate [$inst getName] has its test enable on [$net getName], neither scan_en nor a tie low"
    }
    $pin disconnect
    $pin connect $scan_enable
    if {[lsearch -exact $tie_nets $net] < 0} {
        lappend tie_nets $net
    }
    incr rewired
}
set ties 0
foreach net $tie_nets {
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        set tie [[$net getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr ties
    }
}
puts "scan: $rewired of $gates clock gates given scan_en, $ties tie cells taken out"
