# Timing ECO hook of release 1.2

source flow/lp/tool_hook.tcl
source flow/lp/port_balance.tcl
