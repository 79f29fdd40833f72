====
Runs
====

Each row is one run of the flow at full size (two lanes) that decided something. Times are in ps at the
slow corner (SS, 0.63 V, 100 C) from the flow's own timing, with ideal clocks at placement and
propagated clocks and extracted parasitics after routing. Hold is the worst of the slow and fast
corners. Overflow counts gcell edges over the global router's adjusted capacity. DRC counts the detailed
router's violations. Area is the standard-cell area at the last stage reached, macros (7,373.5 um2)
excluded. These are not sign-off figures: the sign-off command's own results are kept in
``signoff.csv`` once a whole run exists.

====  ======================================  ============  =======  =======  ======  ========  ====  ===========
Run   Change                                  Stage         WNS      TNS      Hold    Overflow  DRC   Area (um2)
====  ======================================  ============  =======  =======  ======  ========  ====  ===========
T1    first synthesis, first floorplan        placement     -20.3    -386     n/a     n/a       n/a   n/a
T2    first run to GDS                        finish        +10.4    0        met     n/a       0     n/a
T3    SRAM clock taps, scan regrouping        finish        -2.8     n/a      met     n/a       0     n/a
T4    setup margin of 10 ps after the tree    finish        +15.6    0        met     n/a       0     n/a
T5    no chain ends on a port-fed flop        finish        +25.3    0        +3.7    16        0     n/a
R1    output tags cleared when empty          finish        +21.6    0        +7.9    5         0     13,472
R2    20% routing reserve, 100 iterations     finish        +17.3    0        +8.0    1         0     13,505
C1    no M6, M7 straps; stock route settings  finish        +19.4    0        +7.1    1         0     13,526
C2    C1, tree skew limited to 10 ps          finish        +15.6    0        +0.4    1         0     13,544
C3    M8 mesh 5.4 um, SRAM lead, scan order   finish        +21.0    0        +7.9    9         0     13,514
C4    C3 without the scan order, GPL target   finish        +19.0    0        +9.7    7         0     13,525
C5    M8 straps inside one gcell row          finish        +23.5    0        +8.9    9         0     13,476
C6    M5 pairs every 10.8 um                  finish        +20.5    0        +6.6    5         0     13,496
C7    narrow M8, two-row via stacks           finish        +18.0    0        +5.3    0         0     13,491
C8    C7, port buffers at their pins          finish        +19.2    0        +9.6    0         0     13,456
F1    C8 with the ECO stage                   ECO           +19.3    0        +11.9   0         0     n/a
C9    C8 without the GPL target               finish        +15.2    0        +9.4    0         0     13,505
C13   HB delay cells, buffers at every input  finish        +19.0    0        +9.9    0         0     13,434
F2    C13, M7 pads at 7 widths, SRAM straps   ECO           +23.6    0        +14.1   0         0     13,597
E1    ECO 1 on F2: 44 cells, 76 nets          ECO 1         +23.7    0        +14.1   n/a       0     13,601
P1    1.2: synthesis for power, clock gates   ECO           +17.5    0        +5.1    9         0     13,290
P3    P1, csr_clk balance, hold on misses     ECO           +21.2    0        +4.2    10        0     13,066
P3b   P3, clock leaves at 0.9/0.6 slew        ECO           +13.8    0        +4.2    8         0     13,010
P5    kept registers, power-priced layout     ECO           +21.8    0        +4.1    0         0     13,138
P8    P5, no SLVT flops or BUFx12, prices     ECO           +18.2    0        +4.1    0         0     13,177
P11   P8, power at 30% of area, fan-out 100   ECO           +16.9    0        +4.1    5         0     13,322
P15   P11, routing reserve 20%, port balance  ECO           +15.0    0        +4.1    0         0     13,321
L1    P15, pins of 1.1, port buffers kept     ECO           +10.5    0        +4.1    0         0     13,230
Q1    625 ps study, settings of 1.2           global route  -27.0    -14265   +4.4    9         n/a   13,864
Q2    Q1, layout priced for timing            global route  +16.6    0        +4.4    0         n/a   13,946
A1    Q2, slack spent on power                clock tree    +16.6    0        +4.3    n/a       n/a   n/a
A2    Q2, power priced at 30% of area         clock tree    -26.7    -534     +3.5    n/a       n/a   n/a
A3    Q2, no register copies                  clock tree    +17.1    0        +3.1    n/a       n/a   n/a
A4    Q2, normal effort                       clock tree    +15.8    0        +4.2    n/a       n/a   n/a
S1    1.3: prices of 1.2 without power price  ECO           +13.4    0        +4.1    n/a       0     n/a
S2    S1, stitch after placement, port cells  ECO           +13.9    0        +4.1    0         0     13,709
S3    S2, hold margin 7 ps in flow and ECO    ECO           +4.0     0        +7.1    n/a       0     n/a
S4    S2, hold margin 7 ps in the ECO stage   ECO           +13.9    0        +7.1    0         0     13,715
K1    1.4: islands, stitch and port cells     ECO           +10.0    0        +4.2    0         0     n/a
K2    K1, scan enable split, open nets fixed  ECO           +8.9     0        +4.1    n/a       0     13,622
K3    K2, leaf groups ordered by arrival      ECO           +9.9     0        +4.2    10        0     13,597
K4    K3, chain ends near the mean, hold 5    ECO           +10.4    0        +5.2    8         0     13,619
K5    K4 without the order by arrival         ECO           +9.9     0        +5.1    0         0     13,774
W1    ECO 2 on K5: 20 spares, 46 nets         ECO 2         +9.9     0        +3.5    n/a       0     13,774
N1    1.5: stripe start repaired, as K5       ECO           +17.2    0        +5.1    0         0     13,756
====  ======================================  ============  =======  =======  ======  ========  ====  ===========

At placement R2 gives WNS -26.3 ps and TNS -121 ps with ideal clocks, within 5% of the period (35 ps).
"n/a" marks a figure that the run did not keep. Runs T1 to T5 were made while the RTL was still
changing and were not committed; R1 and R2 are made by ``make gds`` from the commits that carry their
change. The C runs are trials of the closure work on the frozen RTL, each ``make gds`` with one or two
changes, kept only as their records describe. F1 and F2 went on through ``make final``, the ECO stage,
and a whole sign-off run. F2 is the final layout, made by ``make final`` from the release commit. For
the ECO stage's rows, WNS and hold are the stage's own timing on extracted wires. E1 is the layout of
release 1.1, ECO 1 made by ``make eco1`` on the routed database of F2; it routes incrementally, so it
has no overflow figure of its own. The P runs are trials of release 1.2 on the patched RTL, each a
whole ``make lp`` with the changes that ``lp.rst`` gives, and L1 is the layout of release 1.2, made by
``make lp`` from the release commit. For them WNS and hold are the ECO stage's last timing, and the
overflow is that of the flow's global route. Q1 and Q2 are the study of 1.1's function at 625 ps
(``g1600_study.rst``), made by ``make g1600-grt`` and ``make g1600-trial`` and stopped after global
routing. Their times are against the 625 ps clock, from the flow's report after global routing, and
they are not layouts of any release. A1 to A4 take Q2's four price changes apart, one back at its value
of 1.2 each, and stop after the tree, with the flow's summary after the tree's repair. The S runs are
release 1.3 at 625 ps, each a whole ``make g1600``, and S4 is its layout, made by ``make g1600``
(``g1600.rst``). S1 and S3 ran on settings that were changed before they were committed. The K runs are
release 1.4 with spare islands at 709 ps, each a whole ``make spare`` on the netlist of 1.2, and K5 is
its layout, made by ``make spare`` (``spare.rst``). K1 to K4 ran on settings that were changed before
they were committed. Their area includes the 360.2 um2 of spare cells. W1 is the layout of release
1.4.1, ECO 2 made by ``make eco2`` on the routed database of K5 with 20 of its spare cells
(``eco2.rst``); its 46 changed nets are routed in a scratch session with every other net held, so it has
no overflow figure, and its WNS and hold are those of ``make eco2-timing``. N1 is the layout of release 1.5, a whole
``make eco3`` on the synthesis of 1.5's RTL with the settings of K5, closed at its first run
(``eco3.rst``).

RTL freeze
==========

The RTL was frozen at commit 2c4dfbb, the last change under ``rtl/``, once the whole sign-off runs
(``signoff.rst``) and the four-state check had found no further fault in it. The outline was derived
from that netlist (``doc/specification.rst``, section Sizes and margins) and is held by two goals in
the sign-off configuration. A later change under ``rtl/`` needs a
reason from a report, a review or a failing test, given in its commit.

Records
=======

* ``size.rst``: cell counts at one and two lanes, and the choice of two.
* ``lp.rst``: release 1.2, the low-power implementation of 1.1, cause by cause.
* ``placed_timing.rst``: the difference stage at the first placement, and timing at each stage since.
* ``global_route.rst``: the routing overflow, its cause in the power grid, and the grid sized from the
  drop budget.
* ``clock_tree.rst``: the balance of the two clocks, the SRAM clock taps and the hold buffers by class.
* ``eco.rst``: the ECO stage on the routed block.
* ``views.rst``: the hand-off views and their agreement with the block's own timing.
* ``faults.rst``: the faults planted in the project's own checks.
* ``spare.rst``: release 1.4, the 1.41 GHz block with spare islands for metal-only fixes.
* ``bench.rst``: the gap schedule that the sign-off bench build did not follow, the one-lane build, the
  stripe that takes the row count past 2,048, and the output cycle and extra case folders.
* ``g1600_study.rst``: 1.1's function at 625 ps through the clock tree, and the plan for 1.3.
* ``g1600.rst``: release 1.3, the 1.6 GHz speed grade, with runs S1 to S4.
* ``eco1.rst`` and ``eco1_cases.rst``: ECO 1 on the routed 1.0 database, and its cases.
* ``eco2.rst``: ECO 2, the stripe-done flag made in the metal layers of K5, release 1.4.1 (run W1).
* ``eco3.rst``: release 1.5, the stripe start repaired and laid out again (run N1).
* ``signoff.rst``: the whole sign-off runs, first of R2 and then of the final layout.
