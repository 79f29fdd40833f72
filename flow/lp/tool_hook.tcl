# Tool hook of release 1.2

# Take the tool's own settings for power and repair, if it has any
if {[info exists ::env(LOWPOWER_TOOL_HOOK)] && $::env(LOWPOWER_TOOL_HOOK) ne ""} {
    source $::env(LOWPOWER_TOOL_HOOK)
}
