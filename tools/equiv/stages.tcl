# Synthesis with its stages kept

# Keep the inner stages, which guide the equivalence search, and hold the threads to the check's share.
# The netlist does not change with either, so it must equal the one that the flow took.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain -stages [lindex $::argv 0]/stages {*}$args
}
rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain $::env(EQUIV_THREADS)
}

source [file join [file dirname [info script]] .. synth.tcl]
