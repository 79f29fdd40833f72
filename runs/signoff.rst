===================
Whole sign-off runs
===================

Release runs of all six configurations
======================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit d2c8811, which adds release 1.5 and
takes the metal-only ECO 2 out of the build, rebuilt F2, E1, L1, S4, K5 and N1 from synthesis with an
empty build folder, each bit for bit (DEF checksums 41af14e2, 03c3c5b3, fc500959, 794bec17, 96550772 and
96dc1869, the last equal to the working build of N1), and ended in SIGNOFF PASS with nothing open for
all six configurations, each record check holding its figures to ``signoff.csv``. Every own check of the
six layouts passed in the same make, 1.5's with ``make eco3-cases-check``, ``make eco3-bench-lanes1`` and
``make eco3-checks``, and the make exited 0 after 3 hours 5 minutes, sharing the machine with a CI run
for its first 26 minutes. The clone lay outside the project's own workspace, so the lock check was not
applicable, and ``signoff lock`` in the working checkout passed (LOCK PASS, none of 56 locked files
missing or changed). ``.ci/run`` on a clean clone of the same commit, with an empty home folder, passed
in 26 minutes 1 second with F2, E1, K5 and N1 bit for bit.

::

   SIGNOFF PASS occlusion_blender: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS occlusion_blender_eco1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS occlusion_blender_lp: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS occlusion_blender_g1600: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS occlusion_blender_spare: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS occlusion_blender_eco3: 31 passed; not applicable: lock, antenna, levels

Release runs with 1.4.1
-----------------------

``make signoff SIGNOFF_ARGS=--release`` in the working checkout at commit b518311, which adds release
1.4.1 and its sign-off record, rebuilt F2, E1, L1, S4, K5 and W1 from synthesis, each bit for bit (DEF
checksums 41af14e2, 03c3c5b3, fc500959, 794bec17, 96550772 and 5fa3e2d2), and ended in SIGNOFF PASS
with nothing open for all six configurations, each record check holding its figures to
``signoff.csv``. Every own check of the six layouts passed, 1.4.1's with ``make eco2-cases-check`` and
``make eco2-checks``, and the make exited 0 after 3 hours 18 minutes, sharing the machine with a CI run
and two timing sessions for part of it. This was not a clean clone, so the build folder held the
results of the previous session, and make rebuilt every stage because the checkout's files were newer.
``.ci/run`` on a clean clone of commit c86f2a5, with its own home folder, passed in 21 minutes 42
seconds while the release make ran, with K5 and W1 bit for bit.

::

   SIGNOFF PASS occlusion_blender: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS occlusion_blender_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS occlusion_blender_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS occlusion_blender_g1600: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS occlusion_blender_spare: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS occlusion_blender_eco2: 32 passed; not applicable: antenna, levels

Release runs of all five configurations
---------------------------------------

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 977fbea, which adds the spare grid
study, CI in parallel jobs and their records to the commit below, again rebuilt F2, E1, L1, S4 and K5
bit for bit (DEF checksums 41af14e2, 03c3c5b3, fc500959, 794bec17 and 96550772) and ended in SIGNOFF
PASS with nothing open for all five configurations, with the same check counts as below. Every own
check of the five layouts passed, and the make exited 0 after 2 hours 45 minutes 14 seconds, alone on
the machine. The lock check was not applicable outside the workspace, and ``signoff lock`` in the
working checkout passed (LOCK PASS, none of 54 locked files missing or changed).

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 7a1c759, with an empty build folder,
rebuilt F2, E1, L1, S4 and K5 bit for bit (DEF checksums 41af14e2, 03c3c5b3, fc500959, 794bec17 and
96550772, the last equal to the working build of K5) and ended in SIGNOFF PASS with nothing open for
all five configurations, 1.4 with 31 checks and its 5 faults. Every own check of the five layouts
passed in the same make, which exited 0 after 2 hours 30 minutes on a shared machine, and the lock
check was again not applicable outside the workspace. ``.ci/run`` on a clean clone of the same commit,
with an empty home folder, passed in 35 minutes 3 seconds while the release make ran, above the aim of
30 minutes. It was not timed alone.

CI on commit d079a50, which adds the records to 7a1c759, first stopped after 890 seconds in the layout
of 1.3 with no space left on the device (``ODB-0172``), while the disk still held the build folders of
the release and CI clones. With 119 GB free, ``.ci/run`` on a clean clone of the same commit, with an
empty home folder and alone on the machine, passed in 33 minutes 5 seconds with 3.2 cores busy on
average. ``make ci`` now runs its jobs two at a time, each flow at its own thread count, and each job
waits for those whose results it reads. On a clean clone of commit 64f26b0 it passed in 19 minutes 8
seconds, alone on the machine, with the same 759 pass lines as the serial run and F2, E1, L1, S4 and K5
bit for bit (DEF checksums 41af14e2, 03c3c5b3, fc500959, 794bec17 and 96550772).

::

   SIGNOFF PASS occlusion_blender: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS occlusion_blender_eco1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS occlusion_blender_lp: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS occlusion_blender_g1600: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS occlusion_blender_spare: 31 passed; not applicable: lock, antenna, levels

The release run of 1.3 before it, on a clean clone of commit d8479c4, with an empty build folder,
rebuilt F2, E1, L1 and S4 bit for bit (DEF checksums 41af14e2, 03c3c5b3, fc500959 and 794bec17, the
last equal to the working build of S4) and ended in SIGNOFF PASS with nothing open for all four
configurations: 1.0 with 30 checks and 17 of 17 faults, 1.1 with 31, 1.2 with 31 and 1.3 with 31 and its
2 faults, each record check holding its figures to ``signoff.csv``. Every own check of the four layouts
passed in the same make, which took 107 minutes 21 seconds. The clone lay outside the project's own
workspace, so the lock check found no locked limits beside it and was not applicable; ``signoff run
--only lock`` of each configuration in the working checkout passed with 3 of 3 items. ``.ci/run`` on a
clean clone of the same commit, with an empty home folder, passed in 22 minutes 32 seconds while the
release make ran.

::

   SIGNOFF PASS occlusion_blender: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS occlusion_blender_eco1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS occlusion_blender_lp: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS occlusion_blender_g1600: 31 passed; not applicable: lock, antenna, levels

Release 1.5, run N1
===================

The whole run of ``signoff run signoff/occlusion_blender_eco3.toml --record`` on the layout of N1 (made
by ``make eco3`` at commit af2ea12) ended in SIGNOFF PASS with 31 checks passed, antenna, levels and
record not applicable, and wrote the 1.5 rows of ``signoff.csv``. It held the pins, pin order, outline,
M8 and M9 equal to K5's final DEF (``frozen``), proved the final netlist equal to the synthesis of the
patched RTL, ran the bench on that netlist from four starts (``gatesim``), met 49.5 mW with 49.47 mW of
standard cells, and caught the seven planted faults: five in the own checks of the layout and two that
take the repairs back out of the RTL, for which the bench's runs core_reset and csr_reset fail
(*Release 1.5: the stripe start repaired*).

::

   PASS  frozen       5 of 5 items passed, 289 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  clocks       16 of 16 items passed, 656 s
   PASS  power        4 of 4 items passed, 786 s
   PASS  ir           2 of 2 items passed, 892 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       7 of 7 items passed, 146 s
   figures: ... setup_slack_ns=0.018305 hold_slack_ns=0.003503 ... standard_cell_power_mw=49.472
   SIGNOFF PASS occlusion_blender_eco3: 31 passed; not applicable: antenna, levels, record

Release 1.4.1, run W1
=====================

The whole run of ``signoff run signoff/occlusion_blender_eco2.toml --record`` on the layout of W1 (ECO 2
on K5, made by ``make eco2`` at commit 621a487) ended in SIGNOFF PASS with 31 checks passed, antenna,
levels and record not applicable, in about 25 minutes, and wrote the 1.4.1 rows of ``signoff.csv``. It
held the base layers, pins, pin order, outline, M8, M9, V7 and V8 equal to K5's final DEF
(``frozen``), the four cell goals at 0, proved the final netlist equal to the synthesis of the patched
RTL register by register (``equiv``: 15,240 registers, 94 outputs, 815 macro inputs), ran the bench on
that netlist from four starts (``gatesim``), met 49.5 mW with 49.31 mW of standard cells, and caught
the three planted faults of the floorplan check, the spare check and the clock report.

::

   PASS  frozen       8 of 8 items passed, 342 s
   PASS  slack        36 of 36 items passed, 280 s
   PASS  clocks       16 of 16 items passed, 779 s
   PASS  power        4 of 4 items passed, 912 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       3 of 3 items passed, 156 s
   figures: ... setup_slack_ns=0.012447 hold_slack_ns=0.00292 ... standard_cell_power_mw=49.311
   SIGNOFF PASS occlusion_blender_eco2: 31 passed; not applicable: antenna, levels, record

Release 1.4, run K5
===================

The whole run of ``signoff run signoff/occlusion_blender_spare.toml --record`` on the layout of K5 (the
settings of commit dc25820) ended in SIGNOFF PASS with 31 checks passed, antenna, levels and record not
applicable, in 22 minutes, and wrote the 1.4 rows of ``signoff.csv``. It timed both modes at SS, TT and
FF at 709 and 1,418 ps, held the pins, their order, the outline and the M8 and M9 straps equal to the
final DEF of 1.1 (``frozen``), met the goal of 49.5 mW with 49.30 mW of standard cells, and caught the
five planted faults of the drop-in check, the spare check, the floorplan check and the clock report.
The spare flops, whose clock pins are tied low, raised no clock finding: the tree held 15,250 clock
pins, the 15,237 chain flops and the 13 macros. An earlier whole run on K2 passed every check but the
record, with a port-register skew of 33.8 ps at SS, inside the command's 35.45 ps but over the
specification's 30 ps, which K5 brought to 25.2 ps (*Release 1.4: spare cells for metal-only fixes*,
section Timing).

::

   PASS  slack        36 of 36 items passed, 257 s
   PASS  frozen       5 of 5 items passed, 298 s
   PASS  clocks       16 of 16 items passed, 706 s
   PASS  power        4 of 4 items passed, 774 s
   PASS  ir           2 of 2 items passed, 878 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 176 s
   figures: ... setup_slack_ns=0.012334 hold_slack_ns=0.002935 ... standard_cell_power_mw=49.297
   SIGNOFF PASS occlusion_blender_spare: 31 passed; not applicable: antenna, levels, record

Release 1.3, run S4
===================

The whole run of ``signoff run signoff/occlusion_blender_g1600.toml --record`` on the layout of S4 (the
settings of commit 8b5155d, with the flow gate and records of the commits after it) ended in SIGNOFF
PASS with 31 checks passed, antenna, levels and record not applicable, in about 16 minutes, and wrote
the 1.3 rows of ``signoff.csv``. It timed both modes at SS, TT and FF at 625 and 1,250 ps, held the
pins, their order and the outline, and the M8 and M9 straps, equal to the final DEF of 1.1
(``frozen``), met the goal of 62.5 mW with 57.53 mW of standard cells, and caught the planted faults of
the drop-in and port cell checks. An earlier whole run on the same layout had named the workload run
without its period, so power and IR drop could not find it; the configuration now names the run with
``period_ns=0.625``.

::

   PASS  frozen       5 of 5 items passed, 233 s
   PASS  slack        36 of 36 items passed, 198 s
   PASS  power        4 of 4 items passed, 687 s
   PASS  ir           2 of 2 items passed, 785 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 15 s
   figures: ... setup_slack_ns=0.015429 hold_slack_ns=0.004637 ... standard_cell_power_mw=57.534
   SIGNOFF PASS occlusion_blender_g1600: 31 passed; not applicable: antenna, levels, record

Bench with the output cycle and extra case folders
==================================================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 756045f, with an empty build folder,
ran the three configurations with the bench that takes the output cycle from a define and plays an
extra case folder (``bench.rst``). It rebuilt F2, E1 and L1 bit for bit (DEF checksums 41af14e2,
03c3c5b3 and fc500959), and all three ended in SIGNOFF PASS with nothing open: 1.0 with 31 checks and
17 of 17 faults (the two bench faults among them), 1.1 with 32 and 1.2 with 32. The bench figures and
every recorded figure stayed within the record, so ``signoff.csv`` is unchanged, and every own check of
the three layouts passed. The whole make took 91 minutes 44 seconds. The same release make on a clean
clone of commit ec4c841, which adds the records and the study's trial, power and global-route targets,
gave the same DEF checksums and verdicts in 92 minutes 13 seconds.

::

   PASS  bench        16 of 16 items passed, 110 s
   PASS  mutants      2 of 2 items passed, 636 s
   PASS  faults       17 of 17 items passed, 507 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS occlusion_blender: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS occlusion_blender_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS occlusion_blender_lp: 32 passed; not applicable: antenna, levels

Release 1.2, run L1
===================

The whole run of ``signoff run signoff/occlusion_blender_lp.toml --record`` on the layout of L1 (commit
53864cb) ended in SIGNOFF PASS with 31 checks passed, antenna, levels and record not applicable, in
about 20 minutes, and wrote the 1.2 rows of ``signoff.csv`` (commit a312fdf). It held the pins, their
order and the outline, and the M8 and M9 straps, equal to the final DEF of 1.1 (``frozen``), met the
goal of 49.5 mW with 48.73 mW of standard cells, and caught the planted fault of the drop-in check.
``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit a312fdf, with an empty build folder,
then rebuilt the layouts of F2, E1 and L1 bit for bit (DEF checksums 41af14e2, 03c3c5b3 and fc500959)
and ran the release run of each configuration. All three ended in SIGNOFF PASS with nothing open: 1.0
with 31 checks, 1.1 with 32 under its bounds of 44 added cells and 76 rerouted nets, and 1.2 with 32,
its figures equal to the record. The whole make took 82 minutes, and every own check of the three
layouts passed in it. *Release 1.2* (``lp.rst``) gives the figures beside those of 1.1.

::

   PASS  frozen       5 of 5 items passed, 255 s
   PASS  slack        36 of 36 items passed, 212 s
   PASS  power        4 of 4 items passed, 721 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4 s
   SIGNOFF PASS occlusion_blender_lp: 31 passed; not applicable: antenna, levels, record

Release 1.1, run E1
===================

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 5b01905, with an empty build folder,
rebuilt the layout of F2 and, from it, the layout of ECO 1 (run E1), both bit for bit, and ran the
release run of each configuration. Both ended in SIGNOFF PASS with nothing open: the 1.0
configuration on F2 with 31 checks and 15 of 15 faults, as before, and the ECO's configuration on E1
with 32 checks, its frozen start, its bounds and its 3 faults. Every own check of both layouts passed
in the same run. Between F2 and E1 no sign-off figure moved but those of the change: 44 cells added,
76 nets rerouted, 164 um more signal wire and 0.01 mW more power. *ECO 1* (``eco1.rst``) gives the
figures and the lines of the reports.

Final layout, run F2
====================

The first whole run of ``signoff run signoff/occlusion_blender.toml`` on the final layout of run F2 (the
ECO stage's GDS and DEF, RTL of commit 2c4dfbb) took 21 minutes. Every check passed but ``faults``,
whose three view-check faults could not run in the copies that the command makes: the view targets
depended on a make rule for the ECO stage's database, which pulled in the base database that a copy
leaves out. The rule was removed, since the views read the final database as a file, and
``signoff run --only faults`` then caught all 14 planted faults.

Clean checkout and release
--------------------------

``make signoff SIGNOFF_ARGS="--release --record"`` on a clean clone of commit 110afde, with an empty
build folder, rebuilt the final layout bit for bit (the DEF and LEF have the checksums of F2) in about
5 minutes, and every own check passed on it with the figures of F2: floorplan and flow gates,
equivalence of the final netlist, SLVT share 17.6%, 80,183 placed instances, clock report (+7.4 ps at
SS), scan shift through all 16 chains, the four-state check, the idle-power ratio 8.97%, the lane
arithmetic and the views check. Its sign-off step stopped at once, because the command takes
``--record`` only in a run of its own:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A whole run with ``--record`` on the same clone and build then ended in SIGNOFF PASS (30 checks passed,
21 minutes) and wrote ``runs/signoff.csv``, committed as 1b4e9cd. The release run on that commit, in the same clone and build
(``signoff run signoff/occlusion_blender.toml --release``), took 24 minutes and ended in SIGNOFF PASS
with nothing open. It planted all 15 faults, the idle-power fault among them, and held the committed
views equal to the rebuilt ones. Its figures equal those of F2 below.

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  slack        36 of 36 items passed, 257 s
   PASS  frozen       5 of 5 items passed, 298 s
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       15 of 15 items passed, 488 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS occlusion_blender: 31 passed; not applicable: frozen, antenna, levels

The command's own equivalence check passed with a note that it is not a full proof: 2,311 of its
48,795 compare points, in the lanes' tap multipliers, rest on 20,000 random cycles. The project's
``make equiv`` proves the same final netlist equal to the RTL in full (strict mode, registers free,
``scan_en`` held at 0).

==========================  ========================  ==========================================
Figure (run F2)             Value                     Note
==========================  ========================  ==========================================
Setup slack, SS             +27.7 ps                  func mode; shift +6.63 ns
Hold slack, FF / SS / TT    +14.0 / +33.0 / +21.1 ps  func and shift alike
Port-register clock skew    19.6 ps                   limit 30 ps
Clock latency, clk / csr    249 / 244 ps              SS, mean arrival at the registers
Clock slew                  23.0 ps                   limit 60 ps
Static IR drop              0.94%                     6.6 mV; the block's share is 1.5%
Power, workload             125.9 mW                  of which macros 70.8 mW, an estimate
DRC                         0                         42,018 markers of rules that stock blocks
                                                      also break
Router violations           0
Mutants                     30 of 30                  and 20 of 20 in control logic
==========================  ========================  ==========================================

Paths that touch the SRAMs, and the power and drop, rest on the macros' typical-only views and the
assumed 1.5 mW a macro, so they are estimates.

Worst setup path, SS, func
--------------------------

From a window register of lane 0 to a tap's colour difference two stages on, through the tap's adder
tree. The launching register sits behind the window's clock gate, the capturing one behind stage 5's.

::

   Startpoint: g_lane[0].u_lane.u_window.pixel[4][0][8]$_DFF_P_ (clk)
   Endpoint:   g_lane[0].u_lane.g_tap[4].u_tap.red_green_distance[8]$_DFF_P_ (clk)
   clock arrival at the launching register            282.4 ps
   clock to QN                                          72.1 ps
   24 cells (OR2, MAJ, FA, AO22 and the like)          539.1 ps   arrival 893.5 ps
   capture edge 709 ps, clock arrival                  242.8 ps   (951.8 ps)
   uncertainty -21.0, reconvergence +13.4, setup -23.0 ps         required 921.2 ps
   slack                                               +27.7 ps

Worst hold paths, func
----------------------

At FF and SS the worst hold paths are shift paths, from one scan flop's QN straight to the next flop's
scan input on the same clock leaf, which meet hold by their own clock to output.

::

   FF: g_lane[1].u_lane.u_blend.blended[18] -> blended[17]/SI
   clock arrival 131.2 ps, clock to QN 27.9 ps, wire 0.1 ps          arrival 159.2 ps
   capture clock 151.4 ps, uncertainty +8.0, reconvergence -19.8, hold +5.5 ps
                                                                      required 145.1 ps
   slack +14.0 ps

   SS: g_lane[0].u_lane.u_class_mean.scale[12] -> scale[17]/SI
   clock arrival 237.0 ps, clock to QN 52.5 ps, wire 0.2 ps          arrival 289.7 ps
   capture clock 272.5 ps, uncertainty +8.0, reconvergence -35.3, hold +11.6 ps
                                                                      required 256.7 ps
   slack +33.0 ps

Worst path in shift
-------------------

In the shift mode every port has 3.0 ns of the 10 ns period outside the block, so the worst setup path
runs from an input port. Its worst hold path is the FF path above.

::

   Startpoint: cam_tvalid (input port, 3.0 ns after the clock at the reference register, 267.7 ps)
   Endpoint:   u_cam_skid.ready_q$_SDFF_PP0_ (clk)
   input buffer, 6 cells of the skid buffer's ready logic              arrival 3,547.2 ps
   capture edge 10 ns, clock arrival 218.9 ps, uncertainty -21.0, setup -16.7 ps
                                                                      required 10,181.2 ps
   slack +6.63 ns

First whole run, R2
===================

The first whole run read the routed block of run R2. It took about 17 minutes and first failed on the
structure check (14 unread inputs not yet listed under ``[[allow]]``: address bits 1 and 0 and the
``prot`` bits of both AXI4-Lite address channels, which the interface ignores, and write data bits 31
to 28, which no register field reaches) and on the missing record. With those inputs listed and five
mutant survivors answered by sharper bench tests, a second run ended in SIGNOFF PASS and wrote
``runs/signoff.csv``.

==========================  ============  ==========================================
Figure (run R2)             Value         Note
==========================  ============  ==========================================
Setup slack, SS             +22.9 ps      func mode; shift +6.66 ns
Hold slack, FF              +5.75 ps      worst of all corners and modes
Port-register clock skew    27.9 ps       limit 30 ps
Static IR drop              1.06%         7.4 mV
Power, workload             126.7 mW      of which macros 70.9 mW, an estimate
==========================  ============  ==========================================

The project's own checks then listed one miss, one gcell edge of global-route overflow, which the
closure work removed (``global_route.rst``). Run F1, the first whole run of the closure work, failed DRC
on 867 M7 pads of the new grid's via stacks (rule M7.W.3) and showed a drop of 1.56% at the narrow
SRAMs; both led to the grid of F2.
