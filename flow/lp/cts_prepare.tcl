# Clock tree preparation of release 1.2

source flow/lp/tool_hook.tcl
source flow/cts_prepare.tcl
