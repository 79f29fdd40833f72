# Clock tree completion of release 1.4

source flow/lp/cts_finish.tcl

# Split each scan enable net over 100 loads between its buffer and a copy of it. Setup repair of the
# tree's step merges scan enable buffers past the limit that the fanout price should keep (106 SE loads
# on one net in the first run of 1.4), so the copies are kept out of later repairs.
set block [ord::get_db_block]
set fanout_limit 100
set split 0
foreach net [$block getNets] {
    set loads {}
    set enables 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            if {[[$iterm getMTerm] getName] eq "SE"} {
                incr enables
            }
        }
    }
    if {$enables == 0 || [llength $loads] + [llength [$net getBTerms]] <= $fanout_limit} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "cts: scan enable net [$net getName] with [llength $loads] loads has no buffer to copy"
    }
    set buffer [$driver getInst]

    # Give the copy the western half of the loads, at their centre
    set by_x {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend by_x [list $x $y $iterm]
    }
    set moved [lrange [lsort -integer -index 0 $by_x] 0 [expr {[llength $by_x] / 2 - 1}]]
    set copy [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set x_sum 0
    set y_sum 0
    foreach entry $moved {
        lassign $entry x y iterm
        $iterm disconnect
        $iterm connect $copy_net
        incr x_sum $x
        incr y_sum $y
    }
    $copy setLocation [expr {$x_sum / [llength $moved]}] [expr {$y_sum / [llength $moved]}]
    $copy setPlacementStatus PLACED
    $copy setDoNotTouch 1
    puts "cts: scan enable net [$net getName] split, [llength $moved] of [llength $loads] loads on [$copy getName]"
    incr split
}
puts "cts: $split scan enable nets split at $fanout_limit loads"
if {$split} {
    estimate_parasitics -placement
    detailed_placement
    check_placement -verbose
}
