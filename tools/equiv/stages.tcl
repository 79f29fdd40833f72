# Synthesis with its stages kept

# Keep the inner stages, which guide the equivalence search, and hold the threads to the check's share.
# The netlist does not change with either, so it must equal the one that the flow took.
# A script that gates clocks also writes the hints on the gated registers beside the stages.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain -stages [lindex $::argv 0]/stages {*}$args
    if {$::equiv_gating} {
        write_hints [lindex $::argv 0]/stages
    }
}
set ::equiv_gating 0
rename set_clock_gating set_clock_gating_plain
proc set_clock_gating {args} {
    set_clock_gating_plain {*}$args
    set ::equiv_gating [expr {"-off" ni $args}]
}
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain $::env(EQUIV_THREADS)
}

# The synthesis script of the netlist under check, tools/synth.tcl unless EQUIV_SYNTH_SCRIPT names another
if {[info exists ::env(EQUIV_SYNTH_SCRIPT)] && $::env(EQUIV_SYNTH_SCRIPT) ne ""} {
    source $::env(EQUIV_SYNTH_SCRIPT)
} else {
    source [file join [file dirname [info script]] .. synth.tcl]
}
