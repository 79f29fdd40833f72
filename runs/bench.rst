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

One-lane build
==============

The testbench takes its lane count from the define ``OCCLUSION_BLENDER_LANES``, which also sets the
default of the design's ``LANES`` parameter. Without the define both stay at 2, so the synthesized
netlist does not change. You build and run the testbench at one lane with
``BENCH_LANES=1 tb/run_bench.sh``, which runs the workload, stall, bubbles, backpressure and random
runs. At one lane the core takes a beat pair every second cycle. The workload run therefore expects
each input beat two cycles after the one before, once the first three beats have filled the skid
buffers at the full rate. The stall run asserts that ``cam_tready`` and ``rnd_tready`` hold every
beat of a stripe from the fourth on for exactly one cycle, and that both inputs are held for as many
cycles as there are such beats. The output matches the committed cases bit for bit, because the
function is computed per pixel.

=========================  =========  ========
Workload figure            Two lanes  One lane
=========================  =========  ========
``pixels_per_lane_cycle``  1.000      1.002
``latency_cycles``         21         24
=========================  =========  ========

At one lane the workload stripe puts 1,792 pixels through in 1,789 cycles, which reads above 1.0
because the first three beats enter at the full rate. The latency reaches the limit of 24 cycles.
A beat waits two more cycles in its skid buffer, and an output beat waits one more cycle for its
second pixel, so at one lane the three cycles held in reserve are used up. The first beat of each
stripe in the backpressure run is valid in cycle 24 with ``out_tready`` low. In the stall run the
1,375 beats past the first three of each stripe were each held for one cycle on both inputs.

The one-lane runs are not part of the sign-off configuration. The sign-off mutant check reads the
RTL once, at the default lane count, and runs every bench against that two-lane design. With the
one-lane build added as an extra bench, the check failed before any mutant was run:

::

   error run: with no mutant on, run test=workload of occlusion_blender_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL, after: [1298] FAIL: input beat 3 of the workload stripe accepted
   1 and 1 cycles after the one before, expected 2

The sign-off coverage check did build the extra bench with the define, and all five runs passed
there with the figures above. It still counted the 531 lines and 171 branches of the two-lane
design, so the code that only one lane uses was not measured. The netlist simulation runs only the
design's own bench, so no one-lane netlist is simulated.
