======================================
Release 1.2: low-power implementation
======================================

Release 1.2 implements the function of release 1.1 (the 1.0 RTL with ECO 1) again from synthesis, with
the ports, pins, supplies and outline of 1.1, so that the chip takes it as a drop-in. ``make lp``
synthesizes the patched RTL with the low-power synthesis script, runs the flow with
``flow/lp/config.mk`` in the results variant ``lp``, and runs the 1.0 timing ECO stage on the routed
block in the variant ``lp_eco``. Its final database, DEF, GDS, netlist and SPEF are the layout of 1.2,
run L1. The 1.0 and 1.1 flows read none of these settings, and their layouts rebuild as before.

Standard-cell power at the sustained workload went from 55.10 mW in 1.1 (run E1) to 48.73 mW in L1,
by the sign-off power check on the same bench run, against the goal of 49.5 mW.

The power of the trial runs below is the project's own power check (``make lp-power-check``): the
standard-cell power of the busy window of the workload, simulated on the routed netlist and reported
with its SPEF at TT. It read 55.07 mW on E1, where sign-off read 55.10 mW, 50.65 mW on P4 against
sign-off's 50.77 mW, and 48.61 mW on L1 against sign-off's 48.73 mW. Figures of E1 and L1 in the
tables come from the two releases' sign-off runs.

Where the power of 1.1 went
===========================

The sign-off power check's instance table of E1, split by ``scripts/power_groups.py``, in mW, beside
that of L1. A unit's combinational cells are those whose outputs reach its registers first.

=============================  ===============  ========  ========
Group                          Cells, E1 / L1   E1        L1
=============================  ===============  ========  ========
Sequential (scan flops)        15,237 / 15,237  27.30     25.16
Clock network                  1,059 / 996      10.54     7.89
Combinational                  72,402 / 66,995  17.26     15.68
Standard cells                 88,698 / 83,228  55.10     48.73
Of which leakage                                0.27      0.13
SRAM macros (instance table)   13 / 13          51.35     51.34
=============================  ===============  ========  ========

=============================  ===========  ==========
Unit                           E1           L1
=============================  ===========  ==========
Lanes (both)                   39.14        37.14
Clock network                  10.54        7.89
Compare stage                  1.13         1.04
Settings copy                  0.77         0.00
Camera skid buffer             0.69         0.55
Rendered skid buffer           0.57         0.49
Line buffer rows               0.55         0.52
Register file                  0.43         0.01
Output FIFO                    0.66         0.50
Column feed                    0.22         0.21
All others                     0.41         0.39
=============================  ===========  ==========

Each of the 15,237 scan flops is clocked in every busy cycle. Their clock pins and internal nodes and
the tree that drives them make up two thirds of the standard-cell power. The lanes' pipelines load in
every busy cycle, so only registers that hold can shed their clock: the settings copy and the register
file, which the workload writes only at its start, drew 1.2 mW between them in E1.

Changes, by cause
=================

Each trial is a whole run of ``make lp`` to the final layout, with one or two changes against the run
it names. Power is the own check's standard-cell power in mW. Hold cells are counted by
``scripts/hold_buffers.tcl``.

====  ===============================================================  ======  ==========
Run   Change                                                           Power   Hold cells
====  ===============================================================  ======  ==========
E1    release 1.1                                                      55.07   7,527
P1    synthesis for power with clock gates, hold margin 4 ps           52.57   4,995
P2    P1, ``csr_clk`` balanced against the gated settings copy         52.52   4,615
P3    P2, hold repair pads only the ends that miss                     52.17   1,210
P3b   P3, clock leaves aim at 0.9/0.6 of the libraries' slew           50.60   n/a
P4    P3b with every register kept                                     50.65   1,425
P4b   P4, clock leaves at 1.0/0.6                                      50.59   1,232
P5    P4, placement and repairs price the workload's power             50.04   1,305
P6    P5, synthesis power weight 1 in place of 0.3                     50.24   1,040
P6b   P6, clock tree without BUFx12                                    50.07   1,337
P7    P6, SLVT flops barred                                            50.05   1,156
P8    P7 and P6b, spare slack and power priced at 3% of area a 1%      49.59   1,176
P8b   P8 without those prices                                          50.08   1,343
P9    P8, power priced at 10% of area                                  49.83   n/a
P9b   P8, power priced at 30% of area                                  49.43   n/a
P11   P9b, no net over 100 loads                                       49.34   n/a
P12   P11, tree skew limited to 20 ps, 100 global routing rounds       50.49   n/a
P13   P12 without the skew limit, routing target 0.80, port balance    49.82   n/a
P15   P11, global routing reserve 20% and 100 rounds, port balance     49.35   n/a
P16   P15, signal pins fixed where 1.1 has them                        48.60   n/a
L1    P16, every port keeps its own buffer or tie                      48.61   1,120
====  ===============================================================  ======  ==========

P1's power is the sign-off power check's, the only figure taken of it. "n/a" marks a count that was not
taken. P10 (placement density 0.68) stopped at the placement check, with 138 loads on one net of the
scan enable tree, and P14 (P13 with a routing reserve of 20%) still overflowed on one gcell edge; their
power was not measured.

Clock gates
-----------

The low-power synthesis script turns the enables of registers into clock gates (``ICGx2``, the cell of
the RTL's own gates) where that pays, with the workload's port activity (``make lp-activity``) telling
synthesis what moves. It leaves out the two stream skid buffers, whose registers face the input ports
and load in nearly every busy cycle. In L1 it added 104 gates to the RTL's 60: 31 over the 399
registers of the settings copy, 59 over 467 of the register file's registers (on ``csr_clk``), 10 over
105 output FIFO registers, and 4 over 36 registers of the stripe control and the line buffer.
Synthesis ties their test enables low, so ``flow/lp/scan_swap.tcl`` gives them ``scan_en`` after the
floorplan, as the RTL's gates have it, and takes out the tie cells. From E1 to P1 the sequential power
fell from 27.30 to 24.81 mW, the settings copy from 0.765 to 0.015 mW and the register file from 0.431
to 0.015 mW (sign-off instance tables).

The gates put the settings copy about 20 ps behind the core's mean clock arrival. The tree step had
balanced ``csr_clk`` against that mean, so after routing ``csr_clk`` came out 23.6 ps early against the
settings copy, and the crossings took 898 hold buffers (P1). ``CTS_CSR_REFERENCE`` names the settings
copy's registers as the reference of the balance in ``flow/cts_finish.tcl``, which left ``csr_clk``
+6.8 ps from them and 377 crossing buffers (P2).

Registers
---------

The 1.0 synthesis keeps every register of the source, and under that policy synthesis gates no clock.
P1 to P3b let synthesis drop or join the 372 registers that are constant or equal from reset on. The
proof from the first cycle then fails, with 750 registers of the reference without a partner, and a
proof from reset, with both clocks counted, did not end in 1,500 s. From P4 on every register is kept
(``set_keep_registers``) while the policy stays free, so that clock gates are still made, and the final
netlist is proved equal to the patched RTL in 21 s. P3b and P4 drew 50.60 and 50.65 mW.

At P4 an SLVT scan flop drew 1.99 uW of internal power in the workload against 1.36 uW for an LVT one,
and repair had swapped some 2,200 flops to SLVT. From P7 synthesis and layout bar the SLVT flops. The
power pricing below had already kept most flops on LVT, so P6 to P7 gained only 0.19 mW.

Clock tree
----------

In 1.1 the tree's leaves aimed at a slew of 32.6 ps at SS, the libraries' own pace, and BUFx12 was the
commonest leaf driver. An aim of 0.9/0.6 times that pace (48.9 ps) let 879 leaf buffers become 597 and
cut the clock network from 10.74 to 9.00 mW (P3 to P3b). 1.0/0.6 gained nothing more (P4b). Without
BUFx12 among the tree's cells the network drew 8.79 against 9.14 mW (P6 to P6b). The clock-pin slew at
TT is 33.2 ps in L1, under the 60 ps that sign-off allows.

The looser leaves raise the skew after routing. In P11 and P12 the stream skid buffers' registers were
clocked up to 31.1 ps after the registers' mean at SS, over the 30 ps that port registers may lie from
it. A skew limit of 20 ps on the tree (P12) did not cure that after routing and cost 1.1 mW. Instead
the ECO stage of 1.2 runs ``flow/lp/port_balance.tcl`` first, which swaps the leaf buffers above late
port registers, and the level above them where needed, to their SLVT twins. That keeps every footprint
and wire. In P15 it took the worst port register from +31.8 to +23.9 ps with 20 swaps. In L1 the worst
was +16.7 ps before it, so it swapped none.

Power-priced placement and repair
---------------------------------

The place-and-route tool can price the power of a test of the ports in placement and in every repair,
which the tool's hook of the flow sets at global placement, the tree, global routing and the ECO stage,
with the workload's port activity. That took P4 to P5 from 50.65 to 50.04 mW. Giving spare setup slack
to power, and pricing 1% of power at 3% of area, took P8b to P8 from 50.08 to 49.59 mW; at 30% of area
P9b read 49.43 mW, since the outline is fixed and the rows have room. Runs at one setting differ by up
to 0.25 mW between placements (P8 at 3% and P9 at 10% read 49.59 and 49.83 mW), so the settings follow
the cause and the trend, not the lowest single figure. ``repair_timing -recover_power 50`` after global
routing (the flow's ``RECOVER_POWER``) changed no cell in P3 and was dropped.

Synthesis weighs power at 1 with the workload's port activity. With every register kept this also timed
best by synthesis's estimate (the clock missed by 95 ps before layout, against 115 ps at 0.6 and 191 ps
at 0.3), and P6 read 50.24 mW against P5's 50.04 mW at 0.3, within the spread between runs.

Priced for power, placement packed the busiest logic tighter, and global routing left one to ten gcell
edges over capacity where 1.0 left none, while detailed routing left no violation. A routing target of
0.80 for placement (P13) cost 0.5 mW and still left four. Global routing of 1.2 holds back 20% of each
layer where the platform holds 25%, and runs 100 rounds in place of 30, which left none in P15 and L1.
The power-priced repairs also took out port buffers that did not pay, so from L1 every port keeps its
own buffer or tie as 1.0 builds them, and the nets of the scan enable tree keep to 100 loads.

The signal pins are placed where the abstract of 1.1 has them before placement (``flow/lp/pins.tcl``),
in place of the pin placer. That makes the block a drop-in, and with the pins of 1.1 the global routing
demand fell from 954,781 to 929,863 and the power from 49.35 to 48.60 mW (P15 to P16).

Hold cells and the hold margin
------------------------------

1.1 carries 7,527 hold cells. Its flow repaired hold to 10 ps and its ECO stage to 14 ps at FF, and the
repair also padded ends that met the margin narrowly: at global routing of P2 it added 2,121 buffers for
9 ends that missed. The hold margin of 1.2 is 4 ps in the flow and in the ECO stage, and the repair
pads only the ends that miss it, which cut the buffers after the tree from 2,494 to 985 and after
global routing from 2,121 to 204 (P2 to P3).

``scripts/hold_correlation.py`` times the final database at SS and FF as the ECO stage does and
compares every endpoint's hold slack with sign-off's:

::

   F2, 1.0  SS  31402 endpoints, sign-off minus flow: mean -0.8 ps, min -14.5 ps; under 20 ps: 0 endpoints
   F2, 1.0  FF  31402 endpoints, sign-off minus flow: mean -0.3 ps, min -8.2 ps; under 20 ps: 5512 endpoints, min -1.8 ps
   E1, 1.1  SS  31402 endpoints, sign-off minus flow: mean -0.9 ps, min -14.9 ps; under 20 ps: 0 endpoints
   E1, 1.1  FF  31402 endpoints, sign-off minus flow: mean -0.4 ps, min -8.2 ps; under 20 ps: 5495 endpoints, min -1.8 ps
   L1, 1.2  SS  31500 endpoints, sign-off minus flow: mean -1.1 ps, min -14.3 ps; under 20 ps: 5 endpoints, min -2.8 ps
   L1, 1.2  FF  31500 endpoints, sign-off minus flow: mean -0.5 ps, min -7.6 ps; under 20 ps: 9304 endpoints, min -4.9 ps

The flow's side is the ECO stage's own extraction of each corner (for E1, an extraction of its final
database in the same way). On 1.0 and 1.1, which set the margin, sign-off read at most 1.8 ps below
the flow at FF among the endpoints under 20 ps, and at SS no endpoint was under 20 ps; at SS the
flow's hold of 1.0 was 32 ps or more, so the margin is decided at FF. On L1 five endpoints came under
20 ps at SS, and sign-off read at most 2.8 ps below the flow there. The largest differences overall lie on endpoints with some 200 ps of slack, such as
the SRAM inputs, and do not bear on the margin.

Sign-off's hold carries the 8 ps uncertainty, as the flow's does. With sign-off at most 1.8 ps below
the flow, a margin of 4 ps was to hold sign-off's hold above zero with 2.2 ps to spare. On L1 sign-off's
hold is +15.63 ps at SS and +3.45 ps at FF, where the flow read +17.75 and +4.09 ps, so it stayed
positive. L1 correlates less well at FF than 1.0 and 1.1 did: at 0.1% of its 9,304 endpoints under
20 ps sign-off read 3.0 ps or more below the flow, and 4.9 ps below it at the data input of
``u_settings_copy.bias[3]``, behind one of the new clock gates. An endpoint with 4 ps in the flow and
so large a difference would miss at sign-off by about 1 ps; none did, and a later change of 1.2 should
measure the correlation again before it keeps this margin.

=====================  ========  ========
Hold cells by class    E1        L1
=====================  ========  ========
SRAM inputs            9         1
Scan inputs            2,984     93
Crossings              419       368
Input ports            185       74
Functional             3,930     584
Total                  7,527     1,120
=====================  ========  ========

Release 1.1 and 1.2 side by side
================================

======================================  ==================  ==================
Figure                                  E1 (1.1)            L1 (1.2)
======================================  ==================  ==================
Setup slack, SS (func)                  +27.65 ps           +15.40 ps
Hold slack, FF / SS                     +14.02 / +32.97 ps  +3.45 / +15.63 ps
Setup slack, shift                      +6.63 ns            +6.66 ns
Port-register clock skew                19.6 ps             19.5 ps
Clock latency / skew, SS                249 / 49 ps         270 / 42 ps
Clock-pin slew, TT                      23.0 ps             33.2 ps
Static IR drop                          0.94%               0.94%
Power at the workload                   125.95 mW           119.57 mW
Standard-cell power                     55.10 mW            48.73 mW
Idle standard-cell power (own check)    4.94 mW, 8.97%      3.94 mW, 8.09%
Cell area                               13,526 um2          13,154 um2
Utilisation                             65.8%               64.6%
Wire length                             545,616 um          534,936 um
Vias                                    801,696             787,178
SLVT share (own check)                  17.6%               4.7%
Hold cells                              7,527               1,120
Placed instances (sign-off)             88,698              83,228
Synthesized cells                       76,779              77,252
======================================  ==================  ==================

Instances by kind, from the final DEF:

======================================  ==========  ==========
Kind                                    E1          L1
======================================  ==========  ==========
Scan flops                              15,237      15,237
Clock gates                             60          164
Clock buffers                           999         832
Hold cells                              7,527               1,120
Other buffers                           2,166       2,397
Inverters                               17,003      18,108
Adder cells (FA, HA, MAJ)               11,072      10,777
Other logic                             34,634      34,593
SRAM macros                             13          13
All instances                           88,711      83,241
======================================  ==========  ==========

The count falls by 5,470 instances, almost all of them hold cells (6,407 fewer) and clock buffers
(167 fewer). The 104 clock gates are new, and the power-priced repair keeps 1,105 more inverters and 231
more buffers. No cell was added to hold a count.

CI
==

``make ci`` runs the flow of 1.2 after those of 1.0 and 1.1, with its flow gate, its proof and the
drop-in check (``make lp-ci``). ``.ci/run`` on a clean clone of commit a312fdf, with an empty home
folder, passed in 18 minutes 32 seconds, while the release run of all three configurations ran on the
same machine.

Not run or left open
====================

* The registers that are constant or equal from reset on stay in the netlist, 372 of them, because
  the netlist without them was not proved equal to the RTL (see Registers).
* The scan chains are stitched before placement, and with the pins fixed where 1.1 has them, some
  chain ends lie far from their ``scan_out`` pins: the cell nearest ``scan_out[2]`` is 57.7 um from
  it, where in E1 no scan output was over 8 um from its cell. The views give the top that wire as
  load. In functional mode the scan outputs meet their budget, and in shift they have 10 ns.
* Two inputs' first cells lie further from their pins than any in E1 (6.1 um): ``scan_in[11]`` at
  11.0 um and ``out_tready`` at 8.7 um.
* The Liberty models of 1.2 differ from those of 1.1 wherever the new implementation times
  differently (*Occlusion Blender Integration*). The top must be timed again with them.
* The sign-off command's ``rtl`` check is not a full proof, as on 1.0 and 1.1: 2,457 of its 48,795
  compare points, in the lanes' tap multipliers, rest on 20,000 random cycles (2,311 on 1.1).
  ``make lp-equiv`` proves the final netlist equal to the patched RTL in full, with clock gates taken
  as enables and ``scan_en`` held at 0.
* The 104 clock gates that synthesis adds are placed among their registers, not near the clock's
  root as the RTL's gates are, and their enables are whatever logic synthesis found, not one register
  each. Their gating checks are part of the sign-off slack check, which passed at every corner.
* The hold margin of 4 ps rests on the correlation of 1.0 and 1.1. On L1 the correlation at FF is
  looser (see Hold cells and the hold margin), and sign-off's FF hold of +3.45 ps is the smallest of
  the three releases.
* Figures of the trial runs are the own check's, not sign-off's, and one setting's runs spread by up
  to 0.25 mW.
* SRAM power and timing remain estimates, as in 1.0 and 1.1.
