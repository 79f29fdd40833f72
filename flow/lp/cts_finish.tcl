# Clock tree completion of release 1.2

source flow/lp/tool_hook.tcl
source flow/cts_finish.tcl
