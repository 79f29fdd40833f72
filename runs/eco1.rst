=============================================
ECO 1: a camera depth of 65,535 is invalid
=============================================

From release 1.1 a camera depth of 65,535 marks a pixel whose depth lies beyond the camera's range,
and the pixel is invalid as one with a camera depth of 0 is (*Occlusion Blender Specification*,
section Confidence). The change is made as an ECO on the routed database of release 1.0, so that the
1.0 RTL, scripts and layout stay as they are and ``make final`` still rebuilds the 1.0 layout bit for
bit. The cases and bench of the change are recorded in *ECO 1 testbench cases* (``eco1_cases.rst``).

The change
==========

In the RTL the camera depth is read in two places only: the compare stage forms the confidence from
it, and the column feed takes a tap as valid when it is not 0. The line buffer stores it for the
second use alone. The ECO therefore clears a camera depth of 65,535 to 0 as the beat pair enters the
input register of the compare stage (``cam1``), and every later stage sees a pixel without a
measurement. Only the next state of the 32 depth bits of that register changes, 16 a pixel.

The patches in ``eco/`` hold the RTL change, the model, the bench and the generated cases.
``make eco1-src`` applies them, without fuzz, to a copy of ``rtl/``, ``model/``, ``tb/``, ``tests/``
and ``design.json`` under ``build/eco1/src/``, and ``scripts/eco1_design.py`` writes the copy's design
description, which the ECO's sign-off configuration (``signoff/occlusion_blender_eco1.toml``) reads.

Synthesis of the patched RTL (``make eco1-synth``) gives the netlist that the ECO's layout is compared
with. ``scripts/eco1_cone.py`` counts the logic in the fan-in of the 32 registers in both netlists:

=========================================  =========  =========  =======
Fan-in of the 32 depth registers           1.0        ECO 1      Change
=========================================  =========  =========  =======
cells, synthesized netlists                98         139        +41
nets, synthesized netlists                 163        204        +41
cells, final layouts                       105        149        +44
nets, final layouts                        170        214        +44
=========================================  =========  =========  =======

The resynthesized netlist as a whole has 76,779 cells against 76,849, because synthesis maps other
logic a little differently from the same RTL. The change itself is the 41 cells in the cones.

The ECO script
==============

``make eco1`` runs ``flow/eco1.tcl`` on the final database of 1.0 (``make final``, the ECO stage's
results) and writes the variant ``eco1`` of the flow's results, whose GDS and reports the flow's own
final stages write. The script finds the 32 registers by name (``u_compare_stage.cam1[24]`` to
``[39]`` and ``[64]`` to ``[79]``), takes the net on each data pin, and adds for each pixel:

* four ``AND4x1`` cells, each over four of the data nets, and one ``AND4x1`` over their outputs, which
  detect 65,535
* one ``INVx2``, which drives the keep signal to 16 loads
* one ``AND2x2`` in front of each register, of its old data net and the keep signal

That is 22 cells a pixel, 44 in all (3.94 um2), and 44 new nets. None of the cells is barred by the
flow's ``DONT_USE_CELLS``. Each cell is put at the centre of the registers that it serves and
legalized with every 1.0 cell locked, after the fillers are taken out. The script stops if any 1.0
cell has moved. The cells came to lie within 6.8 to 16.0 um by 57.5 to 67.5 um, at the west edge
beside the input register, where the camera stream enters (``layout_eco1.png``, framed).

The 32 data nets, whose loads changed, lose their wires, and global and detailed routing run
incrementally on them and the 44 new nets: 76 nets, with 0 violations from the detailed router. The
fillers are placed again, and the script then times the block on extracted wires at both corners and
stops if any endpoint falls under the margins of the 1.0 timing ECO stage (setup 10 ps, hold 14 ps)
that met them before. No endpoint did, so no repair was needed. The whole step takes about a minute at
six threads, and the flow's final report and GDS merge another two.

Paths into the 32 registers, on extracted wires (``6_0_eco1.log``):

=====================  ==========  ==========
Worst slack            1.0         ECO 1
=====================  ==========  ==========
setup, SS              +258.4 ps   +124.6 ps
setup, FF              +461.7 ps   +383.4 ps
hold, SS               +63.1 ps    +87.9 ps
hold, FF               +27.3 ps    +40.4 ps
=====================  ==========  ==========

The detector adds four stages to the path from the skid buffer's head to the register, which still
has 125 ps of setup slack at SS. Hold at these registers improves by the same delay. The block's worst
slacks do not move: setup +23.6 to +23.7 ps at SS and hold +14.1 ps at FF in the script's own timing,
with no endpoint under either margin before or after.

A first version drove the keep signal with an ``INVx1``, which left +91.4 ps of setup at SS. The
``INVx2`` gained 33 ps at the same cell count.

Frozen start
============

The ECO's sign-off configuration starts from the 1.0 final DEF, and keeps its placement, clock tree,
pins, pin order, outline, and the power layers M8 and M9 (``[frozen]``). Its goals bound the change's
figures:

=================  =====  =====================================================================  ========
Figure             Bound  Reason                                                                 Run E1
=================  =====  =====================================================================  ========
``cells_added``    44     the 22 cells that ``flow/eco1.tcl`` adds for each pixel; it has no     44
                          repair step, so it adds no buffer
``cells_removed``  0      the new next state is the old data ANDed with a term of the old        0
                          data nets, so no 1.0 cell has to go
``cells_moved``    0      every 1.0 cell keeps its place                                         0
``nets_rerouted``  76     one new net for each added cell, and the 32 data nets whose loads      76
                          change
=================  =====  =====================================================================  ========

The ECO adds three cells more than resynthesis. It keeps the 32 head multiplexers of 1.0 (``AO32x1``)
and puts a gate after each, where resynthesis built the multiplexers and the gating again together
(19 ``AO32x1``, 11 ``AO33x2`` and 4 ``OA33x2`` among its 139 cells). The sign-off command's frozen check
found 0 changes in each kept item, and 0 resized cells. It counts no filler among the cells added or
removed.

Sign-off
========

``make signoff SIGNOFF_ARGS=--release`` on a clean clone of commit 5b01905, with an empty build
folder, rebuilt the 1.0 layout and the layout of ECO 1 bit for bit (the same DEF checksums as the
working build), ran the release run of both configurations, and then the own checks of both
layouts. It took 57 minutes and exited 0. The ECO's release run ended in SIGNOFF PASS with nothing open:

::

   PASS  frozen       7 of 7 items passed, 263 s
   PASS  rtl          7 of 7 items passed, 900 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       3 of 3 items passed, 69 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS occlusion_blender_eco1: 32 passed; not applicable: antenna, levels

The 1.0 configuration's release run in the same clone also ended in SIGNOFF PASS (31 checks, 15 of 15
faults, mutants 30 of 30 and 20 of 20). Before it, a whole run of the ECO's configuration on commit
62ed6c1 had failed only in power and drop, because the power workload was named ``test=workload``
while the bench runs of the patched copy carry their case folder in their names, and in the record,
which had no figures of the ECO yet. With the workload named ``test=workload,cases=cases`` both
passed, and a run with ``--record`` wrote the ECO's figures to ``signoff.csv``.

=============================  ================  ================
Figure                         1.0 (run F2)      1.1 (run E1)
=============================  ================  ================
Setup slack, SS                +27.65 ps         +27.65 ps
Hold slack, FF / SS / TT       +14.02 / +32.97   +14.02 / +32.97
                               / +21.13 ps       / +21.13 ps
Shift setup slack, SS          +6.634 ns         +6.634 ns
Port-register clock skew       19.56 ps          19.56 ps
Static IR drop                 0.94%, 6.6 mV     0.94%, 6.6 mV
Power at the workload          125.94 mW         125.95 mW
Synthesized cells              76,849            76,779
Placed cells (sign-off)        88,654            88,698
Signal wire                    545,452 um        545,616 um
DRC, router violations         0, 0              0, 0
=============================  ================  ================

The rows of power and drop rest on the SRAMs' typical-only views and the assumed 1.5 mW a macro, and
are estimates.

Own checks on the ECO's layout
==============================

Every own check passed on the layout of E1 (``make eco1-checks``, ``make eco1-equiv``,
``make eco1-cases-check``), first on commit 62ed6c1 and again with the same figures in the release
run on a clean clone of commit 5b01905:

=====================================  ===================================================================
Check                                  Result (run E1)
=====================================  ===================================================================
Floorplan (``check_floorplan.py``)     pass, on the ECO's DEF
Flow gate (``make eco1-flow-check``)   setup +23.61 ps, hold +14.11 ps, 0 router violations
Equivalence (``make eco1-equiv``)      the layout's netlist equals the patched RTL, a full proof in 34 s
Clock report                           csr_clk +7.4 ps (SS) and +6.3 ps (FF) from clk at the crossings
Instances                              80,183 placed, 88,711 after ECO 1, 13 macros
SLVT share                             17.6% of 88,698 logic cells
Scan shift                             16 of 16 chains shift correctly
Four-state reset (patched RTL)         pass, no control output unknown after reset
Idle power                             8.97% of the busy standard-cell power
Views (``make eco1-views-check``)      all views agree, models within 0.77 ps and the macro in an
                                       empty top within 0.76 ps of the block's own timing
Cases (``make eco1-cases-check``)      the patched model writes the patched cases
=====================================  ===================================================================

Not run or left open
====================

* ``flow/eco1.tcl`` has no repair step. It stops when an endpoint falls under the margins of the
  1.0 timing ECO stage, which ECO 1 did not cause. The bounds on ``cells_added`` (44) and
  ``nets_rerouted`` (76) are what the script adds and routes, so a change that needs repair must
  add it to the script and widen both bounds with their reason. Up to release 1.1 the bounds were
  73 and 105, which allowed one repair buffer a register that the script could not add.
* The sign-off command's ``rtl`` check is not a full proof, as on 1.0: 2,311 of its 48,795 compare
  points, in the lanes' tap multipliers, rest on 20,000 random cycles. ``make eco1-equiv`` proves the
  same netlist equal to the patched RTL in full.
* The ECO's sign-off configuration has three planted faults of its own (the ECO's router count, a
  stale case in the cases patch, and an SLVT swap in the ECO's DEF). The faults of the 1.0 checks
  stay in the 1.0 configuration, because the checks are the same scripts.
* The bench runs of the patched copy read its cases through ``+cases=``, so the sign-off command
  names them with a ``cases=cases`` suffix, and the power workload is given by that name.
* The SRAM views are typical only, so the figures of power, drop and SRAM timing remain estimates.
