=====================
ECO 1 testbench cases
=====================

From release 1.1 a camera depth of 65,535 marks a depth beyond the camera's range, and the pixel is
invalid exactly as one with a camera depth of 0 (*Occlusion Blender Specification*, section
Confidence). The RTL clears such a depth to 0 as the beat pair enters the input register
(``eco/eco1_rtl.patch``). The model, the testbench and the generated cases follow in three patches
that apply after it with ``patch -p1`` from the project root: ``eco1_model.patch``,
``eco1_bench.patch`` and ``eco1_cases.patch``. ``eco/make_patches.sh BASE NEW`` writes the three
again from the 1.0 tree and the patched tree. It applies all four patches to a copy of the 1.0 tree,
and replaces the committed patches only when that copy equals the patched tree. With a 1.0 tree whose
``compare_stage.sv`` had been edited, it stopped with ``eco1_rtl.patch does not apply`` and left
``eco/`` as it was.

The runs below were made on the 1.0 tree of commit 73e043c with the ECO 1 patches applied, and
repeated where noted after the stripes case gained its stripe of 2,052 rows (commit 53a0edb), onto
which the patches were written again.

Model
=====

The model keeps the depths without a measurement in ``NO_MEASUREMENT``, now 0 and 65,535, and both
the confidence and the tap's valid flag test it. The self-test gained two confidence checks and a
stripe in which one tap of both centres holds 65,535 or 65,534. It passes on the patched model
(92 checks) and fails on the 1.0 model:

::

   FAIL depth 65,535 is invalid: got 15, expected 0
   FAIL tap of 65,535 has no weight: got [1600, 1600], expected [1536, 1536]
   FAIL tap of 65,535 in no class: got [(24, 1), (24, 1)], expected [(24, 0), (24, 0)]
   FAIL mask without the tap: got [245, 245], expected [255, 255]
   92 checks, 4 failed

The generator compares every case that holds a camera depth of 65,535 with the 1.0 rule, which is
the same model with ``NO_MEASUREMENT`` set to 0 alone. On all nine cases that rule gave the same
output beats, STATUS and per-pixel results as the 1.0 model itself.

The new case
============

The case ``far_depth`` has two stripes and 172 beat pairs, and 112 output pixels. Half of its far
pixels also have a rendered depth of 65,535, which gave them a confidence of 12 (stripe 0) or 15
(stripe 1) under the 1.0 rule. The others had a confidence of 0 and were background. Some far pixels
have 65,534 in the other pixel of their beat, with a rendered depth of 65,535, so that a valid
foreground tap stands beside an invalid one.

======  =======  ========================================================================  ======  =====
Stripe  Beats    Holds                                                                     Pixels  Moved
======  =======  ========================================================================  ======  =====
0       10 x 10  41 camera depths of 65,535, scattered and across all eight apron columns  72      20
                 in rows 1, 5 and 9, and 5 of 65,534. Separate classes (``fg_threshold``
                 10, ``bg_threshold`` 5)
1       8 x 9    56 camera depths of 65,535, among them a block of 5 rows by 6 columns     40      19
                 that fills all 25 taps of one window in each lane, and 5 of 65,534.
                 Overlapping classes (``fg_threshold`` 6, ``bg_threshold`` 12)
======  =======  ========================================================================  ======  =====

"Moved" counts the output pixels whose colour differs from the 1.0 rule. These fall in 24 of the 56
output beats. The filter results move in both lanes:

====================================================  ======  ======
Output pixels whose result differs from the 1.0 rule  Lane 0  Lane 1
====================================================  ======  ======
``W``                                                 50      53
mask                                                  47      53
class mean (``d_fg`` or ``d_bg``, class present)      41      38
alpha (boundary pixel under both rules)               24      24
boundary test                                         11      9
output colour                                         19      20
====================================================  ======  ======

The generator fails unless the case reaches all of these 67 items:

* a far depth in pixel 0 alone, in pixel 1 alone and in both pixels of a beat
* in each lane, a far depth at each of the 25 tap positions (the centre included) of a window that
  also holds a valid tap, in the two apron columns on each side, and over all 25 taps of a window
* in each lane, 65,534 beside 65,535 in one beat inside a window
* in each lane, a mask, a class mean and an alpha that differ from the 1.0 rule

With the 1.0 rule put into the model, the generator failed on the last group:

::

   far_depth        2    172    112       95     2        14     9    81      0
              97 camera depths of 65,535, 0 output pixels differ from the 1.0 rule
              61 far-depth items reached, 6 missing
   FAIL far_depth: not reached: lane 0 alpha moved, lane 0 class means moved, lane 0 mask moved,
   lane 1 alpha moved, lane 1 class means moved, lane 1 mask moved

A second run of the generator wrote identical files.

Existing cases
==============

Only ``random_c`` holds camera depths of 65,535, 104 of them in stripe 0. There the depth bias of
-32,000 and the shift of 15 clip the scene's camera depths at the top of the range. ECO 1 raises the
windows with ``W = 0`` from 29 to 62 and changes the mask of 18 pixels. Every output pixel stays the
same, because each of the 18 lies under transparent black (rendered RGBA 0, 0, 0, 0), where the blend
returns the camera colour for any mask. The files of ``random_c`` are therefore unchanged, and only
its ``W = 0`` figure in the table of the cases changes. The other seven cases hold no camera depth
of 65,535.

Bench
=====

The sign-off command allows at most twelve bench runs, and the design already has twelve. The
``flat_edge`` run therefore plays ``far_depth`` after its own case. Between the two the testbench
sets its stream and output positions back to 0 and clears the STATUS error flags. It then loads the
second case through the same case root, so that ``+cases=`` applies to both. The run list of the
design is unchanged. The testbench also takes ``+test=far_depth`` for the case alone, and the
one-lane list of ``tb/run_bench.sh`` runs it.

Run on the 1.0 RTL
==================

The patched testbench and cases were built with the 1.0 ``compare_stage.sv`` in place of the
patched one. Every run passed except ``flat_edge``, which failed on the first beats of
``far_depth``:

::

   [1693] loading case tests/cases/far_depth
   [2120] MISMATCH output beat 0 (stripe 0): got {tuser,tlast,tdata} = 22c70203e6e28, expected 2306f23386f25
   [2121] MISMATCH output beat 1 (stripe 0): got {tuser,tlast,tdata} = 02a6f1e2d7021, expected 02b6f1e2e6f22
   [2130] MISMATCH output beat 6 (stripe 0): got {tuser,tlast,tdata} = 03c6d26417228, expected 03a6d2525701b
   [2131] MISMATCH output beat 7 (stripe 0): got {tuser,tlast,tdata} = 0377425406e2e, expected 03773253f6e2d
   [2140] MISMATCH output beat 12 (stripe 0): got {tuser,tlast,tdata} = 03c7527487a34, expected 03b752625701b
   [2140] FAIL: 5 output mismatches
   BENCH FAIL

The ``far_depth`` run alone failed on the same five beats. With expected output written by the 1.0
rule instead, the 1.0 RTL matched all 56 beats of the case. Three wrong versions of the RTL patch
failed ``flat_edge`` in the same way:

==============================================  =========================================
Version of ``compare_stage.sv``                 First mismatch (got, expected)
==============================================  =========================================
the 1.0 RTL                                     beat 0, 22c70203e6e28, 2306f23386f25
depth cleared in pixel 0 only                   beat 0, 22c7020356f23, 2306f23386f25
depth cleared in pixel 1 only                   beat 0, 2306f23436e2a, 2306f23386f25
65,534 cleared as well                          beat 0, 225701b25701b, 2306f23386f25
==============================================  =========================================

Run on the ECO 1 RTL
====================

===============================================  =====================================================
Run                                              Result
===============================================  =====================================================
``tb/run_bench.sh``, two lanes                   12 of 12 runs pass, 0.46 s of run time (0.55 s on
                                                 53a0edb)
``BENCH_LANES=1 tb/run_bench.sh``                6 of 6 runs pass, ``far_depth`` included
``python3 model/test_model.py``                  92 checks, 0 failed, PASS (also on 53a0edb)
``python3 model/make_cases.py``                  PASS, 4,570 input beats (14,830 on 53a0edb, limit
                                                 16,000)
``make eco1-cases-check`` (53a0edb)              the patched model writes the patched cases
``make eco1-bench`` (53a0edb)                    lock, design, bench, coverage and mutants pass:
                                                 533 of 533 lines, 171 of 171 branches, 30 of 30
                                                 and 20 of 20 mutants caught
===============================================  =====================================================

==========================  ================  ==================  =================
Workload figure             1.0 RTL, 2 lanes  ECO 1 RTL, 2 lanes  ECO 1 RTL, 1 lane
==========================  ================  ==================  =================
``pixels_per_lane_cycle``   1.000             1.000               1.002
``latency_cycles``          21                21                  24
==========================  ================  ==================  =================

The figures of the 1.0 RTL come from the run above, with the patched testbench.

In the ``flat_edge`` run both cases matched (288 and 56 output beats), each with a largest latency
of 21 cycles. At one lane ``far_depth`` matched its 56 beats with a largest latency of 24 cycles.

Not checked
===========

The 1.0 RTL was not run at one lane. The stripes case's tall stripe holds no camera depth of 65,535,
so its files are the same under both rules. The netlist simulations of the ECO's layout are part of
its sign-off run (*ECO 1*, ``eco1.rst``).
