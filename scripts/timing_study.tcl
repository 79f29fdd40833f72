# Timing study of a placed, clock-tree or routed layout

set stage $::env(STUDY_STAGE)
if {$stage ni {place cts final}} {
    error "timing_study: STUDY_STAGE is '$stage', not place, cts or final"
}
set clocked [expr {$stage in {cts final}}]
set out $::env(STUDY_OUT)
set started [clock seconds]

# Clear the files of an earlier run, so that none of them passes for this one
foreach name {run.tsv setup_slow.tsv hold_fast.tsv groups.tsv paths} {
    file delete -force $out/$name
}
file mkdir $out/paths

# Read both corners and the layout
define_corners slow fast
foreach corner {slow fast} {
    set libraries $::env(STUDY_[string toupper $corner]_LIBS)
    if {![llength $libraries]} {
        error "timing_study: STUDY_[string toupper $corner]_LIBS names no library"
    }
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_db $::env(STUDY_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
puts "timing_study: [llength [[ord::get_db_block] getInsts]] instances of $::env(STUDY_ODB) read for stage $stage"

# Keep the clocks ideal at placement. The port budget helper of the constraints propagates every clock
# while ::clock_tree_built is set, so it is set only after the tree.
if {$clocked} {
    set ::clock_tree_built 1
}
source $::env(STUDY_SDC)
if {$clocked} {
    set_propagated_clock [all_clocks]
}

# Estimate the wires before routing, and read the extracted ones of a routed layout at both corners
if {$stage eq "final"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(STUDY_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# Read the constraints again once the wires are estimated, as the flow's tree step does. The port budgets
# count from the register nearest the mean clock arrival, and a pick made without the wires moved port
# slacks by up to 17 ps.
if {$clocked} {
    source $::env(STUDY_SDC)
}
set periods {}
foreach clock {clk csr_clk} {
    dict set periods $clock [get_property [get_clocks $clock] period]
}
puts [format "timing_study: constraints %s read, clk %g ps, csr_clk %g ps" $::env(STUDY_SDC) \
    [dict get $periods clk] [dict get $periods csr_clk]]

# Write the worst path of every endpoint, and hold the file to the timer's own figures
proc write_endpoints {check corner path} {
    set delay [dict get {setup max hold min} $check]
    set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000000 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "timing_study: no $check path at the $corner corner"
    }
    set worst {}
    foreach end $ends {
        set name [get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e12}]
        if {[dict exists $worst $name] && [lindex [dict get $worst $name] 0] <= $slack} {
            continue
        }
        set clock [$end target_clk]
        set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
        dict set worst $name [list $slack [get_full_name [get_property $end startpoint]] $clock_name]
    }

    set rows {}
    set total 0.0
    dict for {name fields} $worst {
        lassign $fields slack start clock_name
        lappend rows [list $name $start $slack $clock_name]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
        }
    }
    set rows [lsort -real -index 2 $rows]
    set lowest [lindex $rows 0 2]

    # Compare with the timer in ps, the library unit of ASAP7
    set reported [worst_slack -$delay -scene $corner]
    if {abs($lowest - $reported) > 1e-3} {
        error "timing_study: $check at $corner: worst endpoint $lowest ps in the dump, $reported ps in the timer"
    }
    set reported_total [total_negative_slack -$delay -scene $corner]
    if {abs($total - $reported_total) > max(0.05, 1e-5 * abs($reported_total))} {
        error "timing_study: $check at $corner: total negative slack $total ps in the dump, $reported_total ps in the timer"
    }

    set file [open $path w]
    puts $file "endpoint\tstartpoint\tslack_ps\tclock"
    foreach row $rows {
        lassign $row name start slack clock_name
        puts $file [format "%s\t%s\t%.4f\t%s" $name $start $slack $clock_name]
    }
    puts $file [format "worst\t%.4f" $reported]
    puts $file [format "tns\t%.4f" $reported_total]
    puts $file "end\t[llength $rows]"
    close $file
    puts [format "timing_study: %s at %s, %d endpoints, worst %+.2f ps, total %.1f ps, in %s" \
        $check $corner [llength $rows] $reported $reported_total $path]
    return [list $reported $reported_total [llength $rows]]
}

# Dump setup at the slow corner, and hold at the fast corner once the tree is built
set summary [list "stage\t$stage" "odb\t$::env(STUDY_ODB)" "sdc\t$::env(STUDY_SDC)"]
dict for {clock period} $periods {
    lappend summary [format "period_%s\t%g" $clock $period]
}
lassign [write_endpoints setup slow $out/setup_slow.tsv] worst total count
lappend summary [format "setup_slow\t%.4f\t%.4f\t%d" $worst $total $count]
if {$clocked} {
    lassign [write_endpoints hold fast $out/hold_fast.tsv] worst total count
    lappend summary [format "hold_fast\t%.4f\t%.4f\t%d" $worst $total $count]
}

# Collect the objects of some patterns. A pattern that matches nothing stops the run, so that a renamed
# register never passes as a group without paths.
proc objects {kind patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [get_$kind -quiet $pattern]
        if {![llength $matched]} {
            error "timing_study: no $kind match '$pattern'"
        }
        lappend found {*}$matched
    }
    return $found
}

# Report the worst path of a named group, setup at the slow corner and, after the tree, hold at the
# fast corner for every kind but logic
set groups [open $out/groups.tsv w]
puts $groups "group\tkind\tcheck\tcorner\tslack_ps\tstartpoint\tendpoint\treport"
proc study_group {name kind args} {
    global clocked out groups
    set checks {setup}
    if {$clocked && $kind ne "logic"} {
        lappend checks hold
    }
    foreach check $checks {
        lassign [dict get {setup {max slow} hold {min fast}} $check] delay corner
        set ends [find_timing_paths {*}$args -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "timing_study: group $name has no $check path at $corner"
        }
        set worst [lindex $ends 0]
        foreach end $ends {
            if {[$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        set slack [get_property $worst slack]

        # Keep the report, and check that it shows the same worst slack
        set report paths/$name.$check.rpt
        with_output_to_variable text {
            report_checks {*}$args -path_delay $delay -scenes $corner -format full_clock_expanded \
                -fields {fanout cap slew} -digits 2
        }
        set shown [lmap {line value} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
            set value
        }]
        if {![llength $shown]} {
            error "timing_study: report of group $name ($check) shows no slack"
        }
        if {abs([tcl::mathfunc::min {*}$shown] - $slack) > 0.006} {
            error "timing_study: report of group $name ($check) shows [tcl::mathfunc::min {*}$shown] ps, the path $slack ps"
        }
        set file [open $out/$report w]
        puts -nonewline $file $text
        close $file

        puts $groups [format "%s\t%s\t%s\t%s\t%.4f\t%s\t%s\t%s" $name $kind $check $corner $slack \
            [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]] $report]
        puts [format "timing_study: %-22s %-5s %+8.2f ps" $name $check $slack]
    }
}

# Centre colour and guide fanout from the window copies to the tap units
set distances {g_lane[*].u_lane.g_tap[*].u_tap.red_green_distance[*/D g_lane[*].u_lane.g_tap[*].u_tap.blue_distance[*/D}
study_group centre_to_taps logic -from [objects cells {g_lane[*].u_lane.u_window.center_copies[*}] \
    -to [objects pins $distances]
study_group window_to_taps logic -from [objects cells {g_lane[*].u_lane.u_window.pixel[*}] \
    -to [objects pins $distances]

# Adder trees of W and WC
study_group weight_tree logic -to [objects pins {g_lane[*].u_lane.u_weight_sum.row_weight[*/D
    g_lane[*].u_lane.u_weight_sum.weight_total[*/D g_lane[*].u_lane.u_weight_sum.weight_sum[*/D
    g_lane[*].u_lane.u_weight_sum.weight_zero$*/D}]
study_group weighted_tree logic -to [objects pins {g_lane[*].u_lane.u_weight_sum.row_weighted[*/D
    g_lane[*].u_lane.u_weight_sum.weighted_sum[*/D}]

# Class statistics, dividers and blend
study_group class_sum logic -to [objects pins {g_lane[*].u_lane.u_class_sum.*/D}]
study_group class_mean logic -to [objects pins {g_lane[*].u_lane.u_class_mean.*/D}]
study_group mask_divider logic -to [objects pins {g_lane[*].u_lane.u_mask_divider.*/D}]
study_group alpha_divider logic -to [objects pins {g_lane[*].u_lane.u_alpha_divider.*/D}]
study_group blend logic -to [objects pins {g_lane[*].u_lane.u_blend.*/D}]

# SRAM reads from each macro group and writes into its address, data and enable pins
foreach {name macros} {
    sram_line_low {u_linebuf.g_row[*].u_low.u_macro}
    sram_line_high {u_linebuf.g_row[*].u_high.u_macro}
    sram_rendered {u_rndbuf.g_row[*].u_macro.u_macro}
} {
    study_group ${name}_read sram -from [objects cells $macros]
    study_group ${name}_write sram -to [objects pins [lmap pin {addr_in* wd_in* we_in ce_in} { set pin $macros/$pin }]]
}

# Clock crossings
study_group clk_to_csr_clk crossing -from [get_clocks clk] -to [get_clocks csr_clk]
study_group csr_clk_to_clk crossing -from [get_clocks csr_clk] -to [get_clocks clk]

# Clock gate enables, the RTL's own gates apart from those of synthesis
study_group rtl_gate_enables gate -to [objects pins {g_lane[*].u_lane.u_gate_window.u_cell/ENA
    g_lane[*].u_lane.g_gate[*].u_gate.u_cell/ENA u_compare_stage.u_gate_stage2.u_cell/ENA
    u_column_feed.u_gate_stage3.u_cell/ENA u_rndbuf.g_two_lanes.u_gate_hold.u_cell/ENA
    u_output_fifo.g_entry[*].u_gate_entry.u_cell/ENA}]
study_group synthesis_gate_enables gate -to [objects pins {clockgate$_*/ENA}]

# Port interfaces. scan_en is held at 0 by case analysis and has no path.
study_group camera_inputs port -from [objects ports {cam_tvalid cam_tlast cam_tuser cam_tdata[*]}]
study_group cam_tready port -to [objects ports cam_tready]
study_group rendered_inputs port -from [objects ports {rnd_tvalid rnd_tlast rnd_tuser rnd_tdata[*]}]
study_group rnd_tready port -to [objects ports rnd_tready]
study_group out_tready port -from [objects ports out_tready]
study_group output_stream port -to [objects ports {out_tvalid out_tlast out_tuser out_tdata[*]}]
study_group axi_inputs port -from [objects ports {csr_awvalid csr_awaddr[*] csr_awprot[*] csr_wvalid
    csr_wdata[*] csr_wstrb[*] csr_bready csr_arvalid csr_araddr[*] csr_arprot[*] csr_rready}]
study_group axi_outputs port -to [objects ports {csr_awready csr_wready csr_bvalid csr_bresp[*] csr_arready
    csr_rvalid csr_rdata[*] csr_rresp[*]}]
study_group rst_n port -from [objects ports rst_n]
study_group csr_rst_n port -from [objects ports csr_rst_n]
study_group scan_inputs port -from [objects ports {scan_in[*]}]
study_group scan_outputs port -to [objects ports {scan_out[*]}]

close $groups

# Late clock arrival at the slow corner at each RTL gate's clock pin and at the registers, to show how
# far down the tree the gates sit
if {$clocked} {
    set file [open $out/clock_arrivals.tsv w]
    puts $file "kind\tname\tarrival_ps"
    set gate_pins [objects pins {g_lane[*].u_lane.u_gate_window.u_cell/CLK g_lane[*].u_lane.g_gate[*].u_gate.u_cell/CLK
        u_compare_stage.u_gate_stage2.u_cell/CLK u_column_feed.u_gate_stage3.u_cell/CLK
        u_rndbuf.g_two_lanes.u_gate_hold.u_cell/CLK u_output_fifo.g_entry[*].u_gate_entry.u_cell/CLK}]
    foreach pin $gate_pins {
        puts $file [format "gate\t%s\t%.4f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    set registers 0
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        puts $file [format "register\t%s\t%.4f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
        incr registers
    }
    if {!$registers} {
        error "timing_study: no clk register clock pin found"
    }
    puts $file "end\t[expr {[llength $gate_pins] + $registers}]"
    close $file
    puts "timing_study: clock arrivals of [llength $gate_pins] RTL gates and $registers registers written"
}

# Write the run's summary last, since the tables take its presence for a finished run
lappend summary "elapsed_s\t[expr {[clock seconds] - $started}]"
set file [open $out/run.tsv w]
puts $file [join $summary \n]
close $file
puts "timing_study: done in [expr {[clock seconds] - $started}] s, results in $out"
