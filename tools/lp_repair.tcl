# Power test and repair options of the low-power flow

# Have placement and repairs price the power of the workload's port activity. The setting ends with
# each session, so every step that places or repairs sources this file.
if {[info exists ::env(LOWPOWER_POWER_TEST)] && $::env(LOWPOWER_POWER_TEST) ne ""} {
    set_power_test -input_vcd $::env(LOWPOWER_POWER_TEST) -scope port_tb/bench/dut
}

# Price power and spare slack as LOWPOWER_PRICES says
if {[info exists ::env(LOWPOWER_PRICES)] && $::env(LOWPOWER_PRICES) ne ""} {
    set_opt_config {*}$::env(LOWPOWER_PRICES)
}

# Pad only the ends that miss the hold margin. The repair otherwise goes on padding ends that meet it
# narrowly: after global routing of run P2 it added 2,121 hold buffers for 9 ends that missed.
proc repair_timing_helper {args} {
    set options [list -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only]
    append_env_var options TNS_END_PERCENT -repair_tns 1
    log_cmd repair_timing {*}$options {*}$args -verbose
}
