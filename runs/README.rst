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
====  ======================================  ============  =======  =======  ======  ========  ====  ===========

At placement R2 gives WNS -26.3 ps and TNS -121 ps with ideal clocks, within 5% of the period (35 ps).
"n/a" marks a figure that the run did not keep. Runs T1 to T5 were made while the RTL was still
changing and were not committed; R1 and R2 are made by ``make gds`` from the commits that carry their
change.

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
* ``placed_timing.rst``: the difference stage at the first placement, and timing at each stage since.
* ``clock_tree.rst``: the balance of the two clocks, the SRAM clock pins and the hold buffers.
* ``global_route.rst``: overflow at the edges of the macro rows.
* ``bench.rst``: the gap schedule that the sign-off bench build did not follow.
* ``signoff.rst``: the first whole sign-off run.
