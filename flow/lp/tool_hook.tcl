# Tool hook of release 1.2

# Take the tool's own settings for power and repair, if it has any
if {[info exists ::env(LP_REPAIR_HOOK)] && $::env(LP_REPAIR_HOOK) ne ""} {
    source $::env(LP_REPAIR_HOOK)
}
