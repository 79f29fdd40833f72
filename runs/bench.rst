========================================
Gap schedule in the sign-off bench build
========================================

The bench run ``gaps`` passed in the project's own Verilator build and failed in the sign-off
command's build of the same sources:

::

   [1422] all 77 output beats matched, 77 latencies measured, largest 21 cycles
   [1422] FAIL: no input gap of 1 cycles was applied

A trace showed each stream's gap counter and length reading 0 on every beat. The function that chose
the next gap updated them through ``inout`` arguments, and in the sign-off build those writes were
lost, so no gap was ever applied. The state now lives in two module arrays that the function updates
directly. The run then passed in both builds, with every gap length from 1 to 30 applied on both
streams. No other function of the bench takes ``inout`` arguments.
