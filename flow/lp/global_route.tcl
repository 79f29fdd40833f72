# Global routing hook of release 1.2

source flow/lp/tool_hook.tcl

# Route globally with 20% of each layer held back, where the platform holds 25%. Placed for power, a few
# gcell edges stayed over capacity at 25% (runs P11 to P13), while detailed routing left no violation.
set reserve [expr {[info exists ::env(LOWPOWER_GRT_RESERVE)] ? $::env(LOWPOWER_GRT_RESERVE) : 0.20}]
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $reserve
