============================================
Release 1.5: the stripe start repaired
============================================

Release 1.5 has the function of release 1.4.1 with two repairs at the start of a stripe, and it is laid
out again from synthesis with the settings of 1.4, spare islands included. Its layout is run N1, made by
``make eco3``. The whole sign-off run on N1 ended in SIGNOFF PASS (section Sign-off).

The two faults of 1.4.1
=======================

A core reset lost a first beat on one input alone. A skid buffer took the first beat of a stripe as soon
as its input presented it, and the core reset cleared the buffers. When a reset came while one buffer
held a first beat whose partner had not yet arrived, that input discarded the rest of its stripe and the
other kept its own. With stripes of 8 x 6, the camera's first beat of stripe 1 taken into its buffer and
the rendered input silent for 60 cycles, a core reset 30 cycles later left camera stripe 2 paired with
rendered stripe 1, and every later stripe one apart, with no flag after ``dropped``. The same happened
while the stripe before drained, and for a beat accepted at the edge at which the reset state begins.

A register-file reset mixed two settings copies. The core decided a stripe start from the ``enable`` of
the copy loaded at the edge before, but the copy loaded once more at the edge that took the first pair.
With ``csr_rst_n`` low after csr edge K so that ``busy`` fell at core edge K+5, the copy loaded the old
values at edge K+6, the start was decided on them, and edge K+7 loaded the reset values. The second of
two 5 x 5 stripes then ran with GEOMETRY at its reset value and took 656,384 pairs.

The repairs
===========

The patches in ``eco/`` apply on top of those of ECO 2 (``make eco3-src``):

=========================  ===================================================================================
Patch                      Change
=========================  ===================================================================================
``eco3_rtl.patch``         ``skid_buffer``: between stripes ``tready`` rises only for a beat seen at the port
                           the cycle before, a beat without ``tuser`` alone, a first beat only when both
                           inputs present one and both buffers have room (``first_waiting``, joined at the
                           top as ``first_join``); the input is between stripes after a core reset and once
                           its held beats cover the pairs that the core has still to take (``no_pair_left``,
                           ``one_pair_left`` from ``stripe_control``). ``stripe_control``: ``load_settings``
                           is ``!busy && !start``.
``eco3_model.patch``       ``resume_after_core_reset``, the first-beat positions of each stripe in ``run``,
                           self-test lines, and the cases ``join_reset`` and ``settings_reset``
``eco3_bench.patch``       the tests below, and the ``registers`` run waiting for a released stripe's beats
                           before it polls STATUS
``eco3_cases.patch``       the two new case folders and the case table
=========================  ===================================================================================

The first beats now reach the skid buffers one cycle later than in 1.4.1: presented on both inputs in
cycle P, they are accepted at edge P+2. Latency is counted from the handshake and throughput from the
first accepted camera beat, so neither changes, and a stripe that follows another waits in the buffers
as before. Inside a stripe ``tready`` follows the two-entry rule of 1.4.

Tests
=====

The bench was written from the rules of *Occlusion Blender Specification* and *Occlusion Blender
Interface* without the RTL. Its new tasks run after the existing actions of the runs ``core_reset`` and
``csr_reset``, so the bench keeps its 12 runs.

=========================  ===================================================================================
Task                       What it checks
=========================  ===================================================================================
``join_reset_case``        the failing case above: the first beats of each stripe accepted at one edge, two
                           edges after the later offer, both inputs resuming in the same stripe, the outputs
                           equal to the model's (what left before the reset, then whole stripes), STATUS
                           0x10 or 0x18, and an end within 1,500 cycles
``join_reset_sweep``       the same at 76 points: camera or rendered first, the block idle or the stripe
                           before draining, the follower six edges later, the reset falling from six edges
                           before the leader's offer to twelve after
``settings_reset_case``    the failing case above, ``busy`` falling at K+5 as measured by a run without reset
``settings_reset_sweep``   42 points back to back and from idle; a stripe that starts by K+5 must run with the
                           old settings, one that starts from K+8 must wait until CTRL.enable is written
                           again and then run with the new writes, and one in between may do either
=========================  ===================================================================================

Results with ``+keep_going``, from the bench script of the patched copy in Verilator:

==========================  ================================  ============================================
Bench                       1.4.1's RTL                       1.5's RTL
==========================  ================================  ============================================
12 runs, two lanes          10 pass, core_reset and           12 pass (``make eco3-bench``: 16 of 16 sign-off
                            csr_reset fail                    items, mutants and coverage)
one lane                    (not run)                         6 of 6 pass (``make eco3-bench-lanes1``)
==========================  ================================  ============================================

On 1.4.1's RTL ``core_reset`` fails in the failing case and at 8 of the 19 reset points of each sweep
group, and its join and acceptance-edge checks at every point. ``csr_reset`` mixes the settings at
exactly one point in each group, the one of the case. The first lines:

::

   [2915] FAIL: camera first by 60 cycles, block idle, reset after 30: sub-run not finished 1500 cycles
          after the core reset (camera 288/288, rendered 242/288, 32 of 40 output beats after the reset)
   [2279] FAIL: two stripes back to back, stripe 0 ends at K + 5: stripe 1 neither ran with the old
          settings nor waited for CTRL.enable (busy 1, 25 camera and 25 rendered beats of it accepted,
          0 output beats of it)

On 1.5's RTL the sweep of ``settings_reset`` finds 11 points that must run with the old settings and do,
8 that must wait and do, and 2 in between that run with the old settings, in each group. The decided
outcomes were seen to fail once, on a scratch copy of the bench with the computed start shifted by three
edges. The sign-off configuration plants two faults that take ``eco3_rtl.patch`` back out of the copy's
RTL and run ``core_reset`` and ``csr_reset``, which must print the two lines above. The mutants of the
sign-off run put 50 changes into the patched RTL, several of them into ``first_waiting``, ``first_push``,
``room_next``, ``count`` and ``start``, and the bench caught all 50 but the 3 that are equivalent.

A review of the plan of 1.5 against the requirements found five faults, all in the documents, V1 to V5 in
*Design Review*. The RTL already behaved as the corrected text states.

Layout
======

Synthesis of the patched RTL with the settings of 1.2 gives 78,597 cells, against 77,252 for the netlist
of 1.2 that 1.4 laid out. The RTL of 1.4.1 alone gave 78,863 in a scratch synthesis, so the growth is
the synthesis of the changed RTL as a whole, not the few cells of the repairs. The layout of 1.4 on this
netlist closed at its first run, N1, with every setting as in K5:

==========================  =============  =============
Figure                      K5 (1.4)       N1 (1.5)
==========================  =============  =============
Flow setup, SS (ps)         +9.92          +17.15
Flow hold after ECO (ps)    +5.16          +5.09
ECO router rounds           3              1
Overflow, DRC               0, 0           0, 0
Placed instances            82,942         84,488
Final instances             87,954         87,207
Cell area (um2)             13,774         13,756
SLVT share                  5.3%           2.3%
Camera inputs setup (ps)    +91.92         +30.82
Rendered inputs setup (ps)  +7.16          +19.83
``cam_tready`` setup (ps)   +162.73        +157.39
==========================  =============  =============

The port rows come from ``make spare-study-final`` and ``make eco3-study-final``. The camera inputs
lose 61 ps because ``cam_tvalid`` and ``cam_tuser`` now also reach the rendered input's ``tready``
register. ``make eco3`` twice gave the same DEF (checksum 96dc1869). The spare islands stand where they
stand in K5, cell for cell.

Checks on the final layout
==========================

``make eco3-checks`` passed every check: the floorplan check (54 items), the flow gate, the spare check
(138 islands, 2,898 cells, 9.57 um reach), the proof against the patched RTL (28 s), instances, SLVT
2.3%, the clock report (port registers within 22.8 ps on ``clk`` and 10.0 ps on ``csr_clk`` at SS), port
cells (5.0 um in, 3.0 um scan out), scan shift through all 16 chains, idle power 8.24% (4.06 of
49.33 mW), the four-state reset check, the views check ("all views agree") and the drop-in check against
1.4.

Sign-off
========

The whole run of ``signoff run signoff/occlusion_blender_eco3.toml --record`` on N1 ended in SIGNOFF
PASS with 31 checks passed, antenna, levels and record not applicable, and wrote the
1.5 rows of ``signoff.csv``. It took about 20 minutes. It held the pins, pin order, outline, M8 and M9 equal to K5's final DEF
(``frozen``), proved the final netlist equal to the synthesis of the patched RTL (``equiv``), ran the
bench on the final netlist from four starts (``gatesim``, 24 items), met 49.5 mW with 49.47 mW of
standard cells, and caught all seven planted faults, the two that take the repairs out of the RTL among
them.

::

   PASS  gatesim      24 of 24 items passed, 656 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  clocks       16 of 16 items passed, 656 s
   PASS  power        4 of 4 items passed, 786 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       7 of 7 items passed, 146 s
   figures: ... setup_slack_ns=0.018305 hold_slack_ns=0.003503 ... standard_cell_power_mw=49.472
   SIGNOFF PASS occlusion_blender_eco3: 31 passed; not applicable: antenna, levels, record

==================================  ===============  ===============
Sign-off figure                     W1 (1.4.1)       N1 (1.5)
==================================  ===============  ===============
Setup, func, SS (ps)                +12.45           +18.31
Hold, SS and FF (ps)                +16.07, +2.92    +11.05, +3.50
Shift setup, SS (ns)                +6.66            +6.61
Port-register clock skew (ps)       25.0             23.4
Standard-cell power (mW)            49.31            49.47
Static IR drop, VDD and VSS         0.72%, 0.94%     0.72%, 0.94%
==================================  ===============  ===============


``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit d2c8811 rebuilt N1 bit for bit (DEF
96dc1869) with the five other layouts and ended in SIGNOFF PASS for all six configurations, 1.5 with 31
checks, its record within 2% of ``signoff.csv`` and its seven faults caught, and every own check of 1.5
passed in the same make (*Whole sign-off runs*).

Left open
=========

* Standard-cell power at the workload is 49.47 mW against the target of 49.5 mW, the smallest margin
  of any release at 709 ps.
* The reset sub-runs of the bench run with both inputs always valid after their offsets, the output
  always ready, core resets of five cycles and a fixed gap of six edges between the two offers. Bubbles,
  backpressure and other reset lengths around a stripe start are not swept.
* The one-lane bench runs workload, stall, bubbles, backpressure, random and far_depth. The runs
  core_reset and csr_reset passed at one lane once, by hand, but are not in its list.
* The mutant draw put no change into ``no_pair_left`` or ``one_pair_left``. Two changes made by hand in
  a scratch copy show what the bench sees there. With ``one_pair_left`` stuck at 0 the runs bubbles,
  gaps and core_reset fail. Without the term ``take && stripe_last`` in ``no_pair_left`` all 12 runs
  pass: an input always leaves its stripe once one pair is left, so ``no_pair_left`` never decides and
  is a guard without effect.
* ECO 2's scripts (``eco2.mk``, ``flow/eco2/``) stay in the tree but no longer in the build, CI or ``make
  signoff``. They run at commit 9f99b5b, which rebuilds W1 bit for bit.
