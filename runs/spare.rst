=============================================
Release 1.4: spare cells for metal-only fixes
=============================================

Release 1.4 is the block that the chip tapes out at 1.41 GHz: the function of release 1.1 (the 1.0 RTL
with ECO 1, outputs bit-exact against the model) at 709 ps and ``csr_clk`` at 1,418 ps at SS, on the
ports, pins, supplies and outline of 1.1, with spare islands placed over the whole standard-cell area so
that a later functional fix can be made in the metal layers alone. ``make spare`` builds it from the
synthesized netlist of 1.2 to the final layout, run K5, and ``make spare-handoff`` its views, committed
in ``views/spare/``. The sign-off configuration is ``signoff/occlusion_blender_spare.toml`` with the
locked limits of 1.4, which are those of 1.2.

No RTL change was made. The netlist is that of 1.2 (the patched RTL synthesized at 709 ps with the
synthesis script, activity and prices of 1.2, 77,252 cells), so latency (21 cycles), throughput (1.000)
and the equivalence with the patched RTL are those of 1.2. The whole sign-off run on K5 ended in SIGNOFF
PASS with setup +12.33 ps at SS, hold +16.10 ps at SS and +2.94 ps at FF, and standard-cell power
49.30 mW against the goal of 49.5 mW.

Runs
====

Every run is a whole ``make spare`` at full size on the netlist of 1.2, at 8 threads (K3 at 6). Setup and hold
are the ECO stage's last timing on extracted wires, hold at FF, and overflow is that of the flow's
global route at its 20% reserve. Scan and all give the hold cells on scan paths and in all
(``make spare-hold-buffers``).

====  ==================================================  ========  ========  ========  ====  =====  ================
Run   Change                                              Setup     Hold      Overflow  Scan  All    Sign-off
====  ==================================================  ========  ========  ========  ====  =====  ================
K1    settings of 1.2, islands, stitch and port cells     +10.00    +4.15     0         n/a   n/a    not run
K2    K1, scan enable nets split, open nets routed        +8.86     +4.09     n/a       276   1,667  +11.82 / +2.86
K3    K2, leaf groups ordered by place and arrival        +9.92     +4.15     10        205   1,681  not run
K4    K3, chains end near the clock's mean, hold 5 ps     +10.35    +5.16     8         211   1,641  not run
K5    K4 without the order by arrival                     +9.93     +5.14     0         277   1,635  +12.33 / +2.94
====  ==================================================  ========  ========  ========  ====  =====  ================

The sign-off column gives setup at SS and hold at FF of whole sign-off runs. K1 to K4 ran on settings
in the working tree that were changed before they were committed, and their databases were overwritten,
so their figures come from their logs. K5 was made from the settings of commit dc25820.

K1 failed the floorplan check on its final layout: the scan enable tree had a net of 107 loads, over
the limit of 100, though the placement's largest had 69. The tree step's setup repair had removed a
scan enable buffer and merged its loads into the net above, past the fanout price of 100 that the
prices of 1.2 set. ``flow/spare/cts_finish.tcl`` now splits, after the tree's own repair, each scan
enable net over 100 loads between its buffer and a copy of it that later repairs leave alone. It split
one net (107 loads, 53 moved) in K2 to K5, and the largest scan enable net of K5 has 98 loads.

K2's ECO stage left nine nets open, and extraction stopped on them (RCX-0577). Its second round's
repair changed no cell but had dropped the wires of nets that it tried and took back, and the stage
ended the round without routing. ``flow/eco.tcl`` now routes those nets when a round changes nothing,
and takes the next round as before when none is open. F2, E1, L1 and S4 never met that case, and their
layouts are unchanged by it.

Spare islands
=============

``flow/spare/spare_cells.tcl`` runs in the global placement hook, after the timed global placement and
before the stitch and legalization. It reads the rows, the placement blockages and the fixed cells from
the floorplan database, places the islands and fixes them, so that legalization moves the other cells
out of their way. An island is two rows of abutting cells, 5.02 um wide and 0.54 um tall:

============  ========================  =====  ===========  ========================
Cell          Master                    Count  Inputs tied  Use in a fix
============  ========================  =====  ===========  ========================
Scan flop     ``SDFHx1_ASAP7_75t_L``    2      low          register
NAND2, NOR2   ``NAND2x1``, ``NOR2x1``   2, 2   low, high    gate
AND2, OR2     ``AND2x2``, ``OR2x2``     1, 1   low, high    gate
NAND3, NOR3   ``NAND3x1``, ``NOR3x1``   1, 1   low, high    gate, or a 2-input gate
AO22          ``AO22x1``                1      low          multiplexer with an inverter
AOI22, OAI22  ``AOI22x1``, ``OAI22x1``  1, 1   low, high    gate, or NAND2 and NOR2
XOR2, XNOR2   ``XOR2x2``, ``XNOR2x2``   1, 1   low          gate, or inverter
Inverter      ``INVx1``                 3      low          inverter
Buffer        ``BUFx2``                 1      low          buffer
Ties          ``TIEHIx1``, ``TIELOx1``  1, 1   (outputs)    hold every spare input
============  ========================  =====  ===========  ========================

All are LVT cells that the flow may use, none of the ``xp`` sizes that it bars, and 2.61 um2 an island.
The islands sit on a staggered grid, rows 10 um apart and islands 20 um apart along a row with alternate
rows offset by 10 um, from the core's origin. Each grid point takes the free place nearest it within
7 um, on rows and sites, outside the hard blockages of the pin channels, the soft blockages of their
mouths, the rows that the macros' halos take, and 2 um of the core's edges, where the port cells stand.
The script then samples the standard-cell area (the rows outside the pin channels) on a 1 um grid and
adds an island where a sample is more than 9.5 um from every island. Each island's inputs are on its own
TIEHI or TIELO, its outputs are open, every spare is fixed, and every spare but the flops is
``dont_touch``, since a ``dont_touch`` flop stops the tree builder. The flops' clock, scan enable, scan
input and data pins are on the island's tie-low net, so they are on no clock and no chain.

``make spare-spare-check`` (``scripts/check_spares.py``) on K5's placed and final DEF:

.. code-block:: text

   PASS islands: 138 islands of 21 cells, 2898 cells in 360.2 um2 (138 AND2x2, 138 AO22x1, ...)
   PASS tie nets: 276 tie nets, each within its own island
   PASS spare inputs: 6348 inputs, each on a tie net of its own island
   PASS spare outputs: 2622 outputs, all open
   PASS spare placement: all 2898 FIXED
   PASS spare distance: 9.57 um from (73.74, 103.66) to island 97 (at most 10 um), 22866 um2 sampled on a 1 um grid
   check_spares: 20 passed, 0 failed (3_place.def, 6_final.def)

The grid gives 136 islands and the reach adds 2, so K5 holds 138 islands, 2,898 cells and 360.2 um2,
against about 118, 2,500 and 310 um2 in the plan. The plan divided the free area by 200 um2 an island.
The grid's first and last rows lie on the core's edges, and islands by the macros and channels reach
less of the standard-cell area, so the 10 um reach takes about a sixth more. The check's own figure is
9.57 um, a little above the script's 9.31 um, because the check measures each row's real width and the
script the wider row. The spares are 3.4% of the final standard cells and 2.7% of their area.

``make spare-grid-study`` (``scripts/spare_grid_study.py``) runs a model of the script's placement on
K5's floorplan DEF, which gives the flow's 138 islands, and tries pruning and other grid offsets on it.
The pruning drops an island whenever every sample within the limit of it lies within the limit of
another, the least covering island first:

.. code-block:: text

   spare_grid_study: 2623 obstacles, 22866 samples, 22772 um2 of rows outside the pin channels, 113.9 islands at one per 200 um2; the flow placed 138
   Offset (um)  Pruned   Grid  Added  Dropped  Islands  Worst (um)
   0,0          no        136      2        0      138        9.31
   0,0          yes       136      2        1      137        9.31
   5,5          yes       127     15        0      142        9.46
   0,5          yes       131      7        0      138        9.22
   5,0          yes       133     10        0      143        9.31
   10,5         yes       127     11        0      138        9.31
   2.5,2.5      yes       123     18        0      141        9.45
   PASS spare_grid_study: the model places the flow's 138 islands

Pruning finds one island whose samples others cover, and no offset gives fewer than 137, so the plan's
grid needs about 137 islands on this floorplan. The plan's 118 divided the area alone (114 at
22,772 um2), which leaves out that islands along the core's edges, the macros and the channels cover
only part of their reach. The islands stay as placed, since one island fewer is not worth a new
layout. Given the placed DEF of 1.3 (run S4) in place of K5's, the study fails (``the model places
138 islands and the flow placed 0``), since that layout holds no spares.

Faults show the check failing once: ``spare_input_moved`` moves ``spare_0_nand2_0`` A onto a functional
net, and ``spare_island_removed`` removes island 96, which leaves a point 18.6 um from any island. Both
run in the sign-off run's fault check (*Planted faults*).

Spares and the flop checks
--------------------------

The chain stitch, ``check_floorplan.py`` and the clock report leave out the ``spare_`` cells and print
how many: each left out 276 spare flops on K5 and passed. They still fail on any other flop. The faults
``spare_flop_clock_tied`` and ``spare_netlist_clock_tied`` move one functional flop's clock onto a
TIELO, in the placed DEF and in the routed netlist, and the floorplan check (``FAIL flop clocks``) and
the clock report (``1 clock pins without a propagated rising clock``) then fail. The instance check
gives the counts with and without the spares. The sign-off command's clock checks passed with the spare
clocks tied low (15,250 clock pins: the 15,237 chain flops and the 13 macros), so the spare flops need
no clock gate of their own. The stitch's removal of unused tie cells and the tree step's removal of
unloaded buffers leave the spares alone, since both had met a spare buffer in K1.

No spare is on a timed path, and the equivalence proof of the final layout against the patched RTL
passed with them (``make spare-equiv``: 15,574 registers in the reference and 15,677 in the netlist,
registers free, in 31 s).

ECO 1 on the islands
--------------------

ECO 1 took 44 cells in release 1.1 (10 AND4, 32 AND2 and 2 inverters), all within 8.1 um of the
centre of the 32 compare-stage registers that they feed (``u_compare_stage.cam1``). Those registers
are found by name in K5's placement, centred at (11.26, 68.29) um, and ``scripts/spare_map.py`` takes
islands in order of distance until their cells can take the fix, with an AND4 as a NOR2 of two NAND2,
an AND2 as an AND2, an AO22 with one pair tied low, a NAND2 with an inverter or a NOR2 of two inverted
inputs, and a NAND3, AOI22, NOR3 or OAI22 standing for a 2-input gate with its other inputs tied:

.. code-block:: text

   spare_map: 7 islands taken: 60 at 3.53 um, 48 at 6.87 um, 71 at 14.46 um, 49 at 15.40 um, 37 at 15.91 um, 26 at 22.53 um, 61 at 23.00 um
   spare_map: 92 spares used: 7 AND2x2, 7 AO22x1, 7 AOI22x1, 21 INVx1, 14 NAND2x1, 7 NAND3x1, 14 NOR2x1, 6 NOR3x1, 2 XNOR2x2, 7 XOR2x2

So the fix of ECO 1 fits on seven islands, the farthest 23.0 um from the spot, within the plan's
eight islands at about 30 um. This is a mapping on paper: no fix was routed on the islands, which is
the metal-only ECO that follows 1.4.

Timing
======

============================  ==============  ==============
Check (sign-off, K5)          SS              FF
============================  ==============  ==============
Setup, func                   +12.33 ps       +162.2 ps
Hold, func                    +16.10 ps       +2.94 ps
Setup, shift (10 ns)          +6.661 ns       +6.808 ns
Hold, shift                   +16.10 ps       +2.94 ps
Port-register skew, clk       25.2 ps         15.0 ps
============================  ==============  ==============

At placement the timed placement met the clock with ideal clocks to -93.8 ps on 1,687 ends, before any
setup repair, which the flow of 1.2 leaves to the tree's step. After the tree and its repair, before
routing, setup is +18.6 ps at SS on every end, with scan, clock gates, OCV and uncertainty
(``make spare-study``). Global routing left no overflow at the 20% reserve of 1.2.

The first sign-off run on K2 read a port-register skew of 33.8 ps at SS, over the 30 ps of the
specification though inside the sign-off command's 5% of the period: chain 5 ended on
``u_settings_copy.conf_shift[0]``, a settings copy flop behind two clock gates, clocked 33.8 ps after
the mean, and the last flop of a chain drives its scan output port. The tree step now ends each chain on
the flop within 10 um of its last one whose clock comes nearest the mean (``SCAN_CHAIN_END`` in
``flow/spare/config.mk``), which moved 14 chain ends in K5, and the worst port register is 25.2 ps
(``u_cam_skid.entry[0][39]``). The project's clock report counts the 422 port registers of the
functional ports and read 24.9 ps on K5.

Hold margin
-----------

``make spare-hold-correlation`` compares the flow's hold with sign-off's at every end. On K2, with the
ECO stage at the 4 ps of 1.2, sign-off read FF hold up to 4.1 ps below the flow's at the 9,271 ends
within 20 ps of their limit, and the worst end +2.86 ps against the flow's +4.12 ps. An end at 4 ps in
the flow could then read -0.1 ps at sign-off, so K4 and K5 pad to 5 ps in the ECO stage, and the flow's
own repair keeps 4 ps. On K5 the spread is the same:

==========================  ===========  ===========  ===========
Sign-off minus flow, FF     K2           K5           S4 (1.3)
==========================  ===========  ===========  ===========
Ends under 20 ps            9,271        9,211        n/a
Worst of those              -4.09 ps     -4.21 ps     -6.3 ps
0.1% of those               -3.39 ps     -3.74 ps     n/a
Worst end, flow             +4.12 ps     +5.16 ps     +7.08 ps
Worst end, sign-off         +2.86 ps     +2.94 ps     +4.64 ps
==========================  ===========  ===========  ===========

Scan chains and port cells
==========================

The chains are stitched after the timed global placement in upright strips that start and end at the
south edge, as in 1.3, and regrouped by clock leaf after the tree, as in every release. K5 holds
44.5 mm of scan wire against 56.9 mm in L1 and 45.0 mm in S4, and takes 277 hold cells on scan paths
against 93 in L1 and 346 in S4. The shorter hops between flops of different leaves have less wire to
cover their skew, which the flops' own clock-to-output does not make up at FF.

Because 1.4 takes more scan hold cells than 1.2, K3 tried once an order within each strip that follows
the clock leaves: from each leaf group the chain goes on to the group that costs least, at 1 um a
micron of distance between their centres and 1 um a picosecond by which the next group's clock comes
later (``SCAN_LEAF_ORDER = arrival`` in ``flow/cts_finish.tcl``). With K2's other settings it cut
the scan hold cells from 276 to 205, with 42.2 mm of scan wire and the same workload power (48.83 mW
against 48.86 mW on ``make spare-power-check``). But both runs with it, K3 and K4, left 10 and 8 gcell
edges over the global-route reserve on M7, one track each, where K1 and K5 left none. The release keeps the order of
1.3 and leaves the setting off.

``make spare-port-check`` on K5: the worst input's first cell stands 5.1 um from its pin
(``rnd_tdata[30]``, limit 6.1 um), the worst output's driver 4.7 um (``rnd_tready``), and the worst scan
output's driver 3.0 um (``scan_out[13]``, limit 8 um).

Hold cells by path class
------------------------

==========  ==========  ==========  ==========
Class       L1          S4          K5
==========  ==========  ==========  ==========
SRAM        1           3           19
Scan        93          346         277
Crossing    368         388         482
Port input  74          64          56
Functional  584         407         801
All         1,120       1,208       1,635
==========  ==========  ==========  ==========

Where the extra hold cells come from
------------------------------------

``make spare-hold-origin`` (``scripts/hold_cell_origin.py``) times L1 and K5 at FF and SS with
``constraints/func.sdc`` in three states: the final layout on its SPEF, the layout before the ECO stage,
and the tree's database with its hold cells taken out and the wires estimated from the placement, as the
tree step's repair saw it. The repair that added each cell is read from the databases after the tree and
after global routing, and agrees with the repair logs (992 and 1,528 hold buffers at the tree, 111 and 84
at global routing, 17 and 23 in the ECO stage). The functional and crossing shares come from the tree
step's repair:

===========  ========  ========  ========  ========  ========  ========  ======
Class        L1 tree   L1 GRT    L1 ECO    K5 tree   K5 GRT    K5 ECO    Change
===========  ========  ========  ========  ========  ========  ========  ======
Functional   490       81        13        759       38        4         +217
Crossing     357       11        0         474       4         4         +114
Scan         75        15        3         223       39        15        +184
All          992       111       17        1,528     84        23        +515
===========  ========  ========  ========  ========  ========  ========  ======

After building the tree, the tree step hangs the clock buffer of each of the 13 SRAM macros on the tree
net that clocks its pin nearest 30 ps before the registers' mean. In K5, 12 of them went on
``clknet_leaf_0_clk``, the net of one of the five branches below the root (``clkbuf_leaf_0_clk``, 2,848
registers, among them 285 of the 399 settings copy flops, both input skid buffers and the western
lanes). L1 put 6 of its 13 on the counterpart branch, whose 3,749 registers hold no settings copy flop.
The load of the buffers and of their wires to the macro edges makes that branch late:

==========================================  ==============  ==============
Branch with the SRAM clock buffers          L1              K5
==========================================  ==============  ==============
Tree estimate, from the clk mean, FF / SS   +3.5 / +10.1    +12.5 / +24.9
Same without the SRAM clock buffers         -1.4 / -0.6     -0.4 / -0.9
Final layout, FF / SS                       +4.2 / +10.4    +10.3 / +21.5
Other branches, final, FF                   -2.7 to 0.0     -3.7 to -2.2
==========================================  ==============  ==============

Without the SRAM buffers every branch of either tree lies within 2.3 ps of the mean, so the tree
itself is balanced between its branches. The spare islands, the port cells and the leaf clustering (611
leaves against 594) add no skew between branches.

The extra functional cells are on paths from the other branches into the late one. Ends that it clocks
take 438 cells on register paths in K5 against 245 in L1 (+193), with the capture clock at 172.1 ps
against launch at 135.7 ps at FF (skew +36.5 ps, +62.4 ps at SS), where L1 has 163.0 and 132.6 ps
(+30.4 ps, +49.2 ps at SS). The other branches' ends take 180 cells against 189. By group they are the
lane taps (``g_tap``, +114), ``u_class_sum`` into ``u_class_mean`` (+69), ``u_rndbuf`` into the lanes
(+53, its registers clocked 12.4 ps before the mean in K5 and 3.2 ps after it in L1),
``u_center_color_14`` (+44) and ``u_rendered_14`` (+29), less ``u_column_feed`` into the window (-53) and
``u_compare_stage`` (-32). Another 33 cells (183 against 150) sit inside the logic of the input ports'
paths into ``u_cam_skid`` and ``u_rnd_skid``, which are on the late branch (12.7 and 11.4 ps after the
mean at FF against 8.1 and 8.2 ps). ``scripts/hold_buffers.tcl`` counts these as functional, because
their load is a gate and not the flop.

Every crossing cell is on a path from ``u_csr_regfile`` to ``u_settings_copy``. The balance of
``csr_clk`` against the settings copy meets the copy's mean (register file minus copy 0.2 ps at FF on
K5). But in K5 the copy is split between the late branch (285 flops) and ``clknet_leaf_1_clk`` (114),
so the register file is clocked between the two halves. The ends on the late branch have 26.7 ps of
skew at FF (launch 149.9 ps, capture 176.6 ps) and -19.5 ps of slack before the repair, and take 413
cells on 261 ends. The rest of the copy takes 69 cells on 69 ends (11.1 ps). In L1 the copy lies on two
balanced branches, with 17.0 ps of skew and -9.6 ps before the repair (368 cells on 355 ends). The copy
is placed in the east next to the register file in L1 (centre at 150.8, 51.2 um) and across the middle
in K5 (79.5, 58.3 um, from 17 to 135 um in x), which puts most of it on the SRAM buffers' branch.

The ECO stage's margin accounts for few cells. Before the stage, K5 had 8 ends under 4 ps at FF and 21
under 5 ps. Of its 23 cells, 7 went to ends under 4 ps and 15 to ends that met 4 ps, which the margin
alone pads (one end was not found again). Only 5 of those 15 are functional or crossing. L1 had 43 ends under 5 ps before
its own ECO stage. Global routing's repair added fewer cells in K5 than in L1 (84 against 111).

To win these cells back, a later layout should keep the SRAM clock buffers off the register branches:
a branch of their own from the root, or no more than a few on any one net, or a new balance of the tree
after they are added. With the late branch back at the mean, its ends would see the skew of the other
branches, which holds about 193 functional, 33 port-path and 114 crossing cells, some 340 of the 515.
Placing the settings copy beside the register file, as in L1, would also keep the crossings on one
branch.

Not checked. No layout was built with the SRAM clock buffers moved, so the cells that a fix wins are
estimated from the arrivals and not from a run. Why the placement moved the settings copy west (the
islands, the port cells of 1.3 or the chain order) was not isolated.

Power
=====

Standard-cell power at the sustained workload is 49.30 mW (sign-off, TT, K5) against the goal of
49.5 mW and 48.73 mW in L1. Split by ``scripts/power_groups.py`` from the sign-off power check's
instance tables:

==============================  ========  ========  ========
Group (mW)                      L1        K5        Change
==============================  ========  ========  ========
Sequential                      25.157    25.252    +0.096
Clock network                   7.890     8.169     +0.279
Combinational                   15.684    15.875    +0.191
Standard cells                  48.731    49.297    +0.566
Leakage of the standard cells   0.132     0.145     +0.013
SRAM macros (estimate)          51.344    51.552    +0.208
==============================  ========  ========  ========

The spares draw 0.0026 mW, all leakage, on the same instance table: their inputs are tied and their
clocks held, so they never switch. The rest of the 0.57 mW comes from the new layout, most of it from the
clock network (+0.28 mW) and the lanes (+0.21 mW), with 515 more hold cells than L1. Idle standard-cell
power is 3.91 mW, 7.96% of the check's busy figure (``make spare-power-check``), against 3.94 mW and
8.09% in L1. Static IR drop is 0.72% on VDD and 0.94% on VSS.

Every low-power setting of 1.2 is kept: its synthesis, the prices with the power price, no SLVT flops
or BUFx12 in the tree, the leaves' looser slew aim, the balance of ``csr_clk`` against the settings
copy, hold repair of the missing ends alone at 4 ps in the flow, and the 20% global-routing reserve.
The spares made no setting change. The ECO stage's hold margin rose from 4 to 5 ps, from 1.4's own
correlation, and scan enable nets are split after the tree.

Utilization and instances
=========================

==========================================  ================  ================
Figure                                      L1                K5
==========================================  ================  ================
Placed instances                            80,358            82,942
Placed instances without the spares         80,358            80,044
Final instances                             83,241            87,954
Final instances without the spares          83,241            85,056
Utilization of the core, placed and final   65%, 66.1%        64.7%, 66.4%
Spares' share of the core                   none              1.13 points
Standard-cell area, final (sign-off)        13,153.9 um2      13,698.2 um2
Wire length, final (sign-off)               534.9 mm          543.4 mm
SLVT share                                  4.7%              5.3%
Global-route overflow at 20% reserve        0                 0
==========================================  ================  ================

Utilization counts the macros in the core's 31,886 um2, as the detailed placer reports it. On the
rows outside the pin channels the spare check reads 57.8% at placement with the spares and 56.2%
without.

Release 1.2 and 1.4 side by side
================================

========================  ============================  ============================
Target                    1.2 (run L1)                  1.4 (run K5)
========================  ============================  ============================
Setup at SS               +15.4 ps                      +12.3 ps
Hold at SS and FF         +15.6 ps, +3.5 ps             +16.1 ps, +2.9 ps
Port-register skew        19.5 ps                       25.2 ps
Standard-cell power       48.73 mW                      49.30 mW
Idle power                3.94 mW (8.09%)               3.91 mW (7.96%)
Static IR drop            0.94%                         0.94%
Scan wire, scan hold      56.9 mm, 93                   44.5 mm, 277
Port cells                8.1 um in, 44.0 um scan out   5.1 um in, 3.0 um scan out
Spare islands             none                          138 (2,898 cells, 360.2 um2)
========================  ============================  ============================

The layout picture (``make spare-picture``, ``runs/layout_spare.png``) draws the spare islands in
black, on the grid over the standard-cell area.

Not checked
===========

* No fix was made on the islands. The ECO 1 mapping is on paper, and a routed metal-only fix, its
  clock taps (P3) and its chain hop (P4) are the work of the ECO that follows 1.4.
* The spare count is above the plan's 118, for the reasons given above. Pruning and other grid offsets
  were tried on a model of the placement only (``make spare-grid-study``), and saved one island.
* The placement-stage figure (-93.8 ps with ideal clocks before repair) is outside 5% of the period,
  which is met only after the tree's repair (+18.6 ps).
* The scan hold cells stay above those of 1.2. Only the one order by arrival was tried.
* K2's global-route overflow was not read before its logs were overwritten.
* SRAM power and IR drop rest on the SRAMs' typical-only views and the assumed 1.5 mW a macro.
