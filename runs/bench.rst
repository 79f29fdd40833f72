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
netlist does not change. You build and run the testbench at one lane with ``make bench-lanes1``
(``BENCH_LANES=1 tb/run_bench.sh``), which runs the workload, stall, bubbles, backpressure and random
runs, and which ``make ci`` includes. At one lane the core takes a beat pair every second cycle. The
workload run therefore expects each input beat two cycles after the one before, once the first three
beats have filled the skid buffers at the full rate. The stall run asserts that ``cam_tready`` and
``rnd_tready`` hold every beat of a stripe from the fourth on for exactly one cycle, and that both
inputs are held for as many cycles as there are such beats. The output matches the committed cases bit for bit, because the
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

The one-lane runs are the project's own check and not part of the sign-off configuration. The
sign-off mutant check reads the RTL once, at the default lane count, and runs every bench against that
two-lane design. With the one-lane build added as an extra bench, the check failed before any mutant
was run:

::

   error run: with no mutant on, run test=workload of occlusion_blender_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL, after: [1298] FAIL: input beat 3 of the workload stripe accepted
   1 and 1 cycles after the one before, expected 2

The sign-off coverage check did build the extra bench with the define, and all five runs passed
there with the figures above. It still counted the 531 lines and 171 branches of the two-lane
design, so the code that only one lane uses was not measured. The netlist simulation runs only the
design's own bench, so no one-lane netlist is simulated.

Row count past 2,048 rows
=========================

The sign-off mutant check passed with one survivor in its control draw:

::

   PASS  mutants      2 of 2 items passed, 323 s
           note: survivor 110 (control): rtl/stripe_control.sv:143: bit 11 of 'row + 12'd1' stuck at 0, in the logic of u_stripe_control.row (Yosys's $add, pin Y, bit 11 of 12)

The row count of the stripe control is 12 bits wide, and bit 11 is first set in row 2,048. The tallest
stripe of any case had 14 rows, so no run came near it, although the reset value of GEOMETRY gives 2,564
rows. The stripes case now ends with a fifth stripe of 5 beats by 2,052 rows (10,260 beats, 2,048
output rows), which ``model/make_cases.py`` builds with its own settings and scene. The stripe extends
the stripes run rather than adding a run, because the bench already has the twelve runs that the
sign-off command allows. The four earlier stripes of the case are unchanged. The narrow row is the
smallest that GEOMETRY allows, so the case folder grows from 84 KB to 592 KB (48 KB after gzip), and the
input beats of all cases grow from 4,398 to 14,658. The limit in ``model/make_cases.py`` is raised from
12,000 to 16,000 beats to match.

With the mutant in place the row count falls from 2,047 to 0, the stripe never reaches its last row,
and the stripes run stops on the watchdog:

::

   [16070] FAIL: watchdog: no handshake for 3000 cycles (cam 11647/11647, rnd 11647/11647, out 2307/2311)

The testbench checks, after all output of the case has matched, that the stripes case holds a stripe of
at least 2,049 rows. It does so in the stripes run and in the one-lane stall run. The case generator
fails as well when no stripe of the case is taller than 2,048 rows. Both checks were seen to fail, the
testbench on the cases of commit 73e043c and the generator with the stripe cut to 2,048 rows:

::

   [2538] FAIL: case stripes has no stripe of 2049 rows or more, its tallest has 7
   FAIL stripes: no stripe of more than 2,048 rows, so bit 11 of the row count is never set

The stripes run now reaches its final STATUS read at clock edge 13,097 instead of 2,545, and takes
0.10 s instead of 0.04 s in ``tb/run_bench.sh``. All twelve runs took 0.33 s there, and the sign-off bench check gave 0.274 s of RTL
simulation. In the one-lane stall run 11,632 beats are now watched, where the record above gives 1,375.

Counters and pointers
---------------------

Every counter and pointer of the RTL was checked in a temporary copy of the testbench, which sampled
it by its hierarchical name in every cycle of each run. The committed testbench must not reach inside
the design, so it checks the tall stripe from its ports only. The table gives the two-lane build, with
the run that reaches each top value.

=================================================  =====  ===========================  ================
Counter or pointer                                 Width  Top value reached            Run
=================================================  =====  ===========================  ================
row count (``row``)                                12     2,052                        stripes
last row of the settings copy (``last_row``)       12     2,051 during a stripe        stripes
beat count and SRAM word address (``beat``)        8      255                          stripes
last beat and ``tlast`` beat of the settings copy  8      255 and 254                  stripes
line-buffer row select (``line_row``)              5      wraps 414 times              stripes
rendered-buffer row select (``rendered_row``)      3      wraps 691 times              stripes
skid-buffer fill, each input (``count``)           2      2                            bubbles, gaps,
                                                                                       backpressure,
                                                                                       stripes
skid-buffer write and read pointers                1      toggle on every beat         every stream run
output FIFO fill (``stored``)                      5      23, bit 4 cleared 3 times    backpressure
output credit (``credit_used``)                    5      24, bit 4 cleared 3 times    backpressure
output FIFO write and read pointers, one-hot       23     wrap 4 times each            backpressure
register-file write and read address               10     0x3FF                        registers
GEOMETRY ``rows`` field                            12     4,095                        registers
GEOMETRY ``row_beats`` field                       9      256                          registers
=================================================  =====  ===========================  ================

The register-file rows are in the ``csr_clk`` domain and all others in the core domain. Both row
selects and both FIFO pointers are one-hot. The word address of the SRAMs is the beat count, registered
in cycles 1 and 2.

No counter wraps in operation. The row count is cleared at the end of each stripe and reaches at most
``rows``, and the beat count is cleared at the end of each row. The all-ones value of the row count
(4,095) needs a stripe of 4,095 rows, which is 20,475 beats at the narrowest row, so it is not run.
Every bit of the row count is set and cleared in the stripes run. The credit stops at 24 and the FIFO
fill at 23 by design, so their higher codes cannot occur, and a skid buffer never holds 3 beats. The
block has no error or status counters, because the STATUS flags are single bits. The other
``csr_clk`` fields are written with all ones and read back in the registers run.

Mutant check
------------

===============================================================  ===============  ===============  =========
Run                                                              All modules      Control          Survivors
===============================================================  ===============  ===============  =========
mutant check on commit 73e043c                                   30 of 30 (100%)  19 of 20 (95%)   1 (110)
mutant check on commit 53a0edb                                   30 of 30 (100%)  20 of 20 (100%)  none
===============================================================  ===============  ===============  =========

Both runs used ``--only mutants --out build/bench_a/mutants`` and drew the same mutants. In the second,
mutant 110 was caught by the stripes run. The draw depends on more than the sources. A run on commit
73e043c into another folder drew a different mutant 110 (in the register file) and caught 30 of 30 and
20 of 20, and the run below did not draw the row mutant either.

The checks ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of the sign-off command then
passed together on commit 53a0edb, with 531 of 531 lines and 171 of 171 branches covered and 30 of 30
and 20 of 20 mutants caught. The release run of commit 5b01905 (*Whole sign-off runs*), whose out
folder is the one of ``make signoff``, also caught 30 of 30 and 20 of 20, the row mutant among them as mutant 110 (caught by the stripes
run), and its netlist simulations,
which repeat the stripes run, passed 24 of 24 items in both configurations.

Output cycle and extra case folders
===================================

The backpressure run holds ``out_tready`` low while the first beat of each stripe falls due, and
expects that beat valid in one exact cycle after its input. The cycle comes from the define
``OCCLUSION_BLENDER_OUTPUT_CYCLE``, which is 21 at two lanes and 24 at one unless the bench defines of
the design description set it, so a configuration with a deeper pipeline states its own.
``LATENCY_LIMIT`` stays 24, the specification's limit. The run now fails on a beat that is valid
before that cycle as well as on one that is not valid in it. ``tb/run_bench.sh`` builds with the bench
defines of ``design.json``, or of the description that ``BENCH_DESIGN`` names, as the sign-off
command does.

A run can play one more case folder, named by ``+extra_case=FOLDER``, once its own test has ended.
The register file is reset first, because every case counts from the reset values, the STATUS flags
are cleared, and the stream, output and latency positions start again. The run's pace and
``out_tready`` policy stay as its test left them, and the case goes through the same output, latency
and STATUS checks. The test's own per-stripe actions (resets, errors, the CTRL.enable toggle) are not
repeated, and the lockstep pace of the errors run, which stops on inputs of unequal length, becomes
the steady pace for the extra case.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run, on the 21-cycle RTL
     - Result
   * - backpressure, define at 22, ``tb/run_bench.sh``
     - fails: ``[442] FAIL: first output beat 0 of stripe 0 valid in cycle 21 after its input, expected
       in cycle 22``
   * - backpressure, define at 22 through the design description's bench defines, sign-off ``--only
       design,bench``
     - fails, with the same line
   * - backpressure, define at 21, ``tb/run_bench.sh`` and sign-off
     - passes: ``first beat of stripe 0 valid in cycle 21 with out_tready low``
   * - backpressure, define at 20, ``tb/run_bench.sh``
     - fails: ``not valid in cycle 20 after its input with out_tready low``
   * - one lane (cycle 24 by default), five runs
     - all pass
   * - every one of the 12 runs with each of the 8 case folders as extra case
     - all 96 pass
   * - bubbles with a copy of ``random_c`` whose beat 3 has byte 2 changed
     - fails: ``[2170] MISMATCH output beat 3 (stripe 0)``, then ``1 output mismatches in extra case``

Both faults stand in the sign-off configuration of 1.0 as planted faults of the bench check
(``tests/faults/bench_output_cycle.patch``, and ``tests/faults/bench_extra_case.patch`` with
``tests/faults/case_byte.py``, which writes the changed copy), and ``--only faults`` caught both.
With this bench the release runs of all three configurations, on clean clones of commits 756045f and
ec4c841, ended in SIGNOFF PASS with unchanged figures (*Whole sign-off runs*, section Bench with the
output cycle and extra case folders).

The bench patch of ECO 1 now only adds the far-depth test and sets the flat_edge run's extra case to
``far_depth``, in place of its own task for a second case. The far-depth case is therefore played after
a register-file reset, where before it followed a STATUS clear alone. On the new bench the checks
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` passed for 1.0 (16 of 16 bench items, 30
of 30 and 20 of 20 mutants caught) and for ECO 1 (16 of 16 bench items, 30 of 30 and 20 of 20 mutants
caught). In ECO 1's flat_edge run the far-depth case was played as the extra case and matched.
