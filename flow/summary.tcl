# Stage summary

estimate_parasitics -placement
set stage [expr {[info exists ::clock_tree_built] ? "4_cts" : "3_place"}]
set report $::env(REPORTS_DIR)/${stage}_summary.rpt

# Count the standard cells by threshold voltage
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / $cells}]
set out [open $report w]
puts $out "cells $cells"
puts $out "slvt_cells $slvt"
puts $out [format "slvt_share_pct %.1f" $share]
close $out
puts [format "summary: %s, %d cells, %.1f%% SLVT" $stage $cells $share]

# Report the worst paths
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area >> $report
