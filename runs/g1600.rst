=====================================
Release 1.3: the 1.6 GHz speed grade
=====================================

Release 1.3 is the function of release 1.1 (the 1.0 RTL with ECO 1, outputs bit-exact against the
model) with the core clock at 625 ps and ``csr_clk`` at 1,250 ps at SS, 0.63 V, 100 C, on the ports,
pins, supplies and outline of 1.1. ``make g1600`` builds it from synthesis to the final layout, run S4,
and ``make g1600-handoff`` its views, committed in ``views/g1600/``. The sign-off configuration is
``signoff/occlusion_blender_g1600.toml`` with the locked limits of the speed grade.

No RTL change was needed. The layout's levers met 625 ps with the patched RTL of 1.1 as it stands, at
a latency of 21 cycles, the output FIFO's ``DEPTH`` of 24 and the bench's default output cycle: the
whole sign-off run on S4 read +15.43 ps of setup at SS, above the ECO stage's margin of 10 ps, and
+4.64 ps of hold at FF and +15.34 ps at SS. The pipeline of 1.3 is therefore that of 1.1, stage by
stage (*Occlusion Blender Specification*, sections Pipeline and Speed grades), and the model, the bench
and its cases are unchanged.

Runs
====

Every run below is a whole ``make g1600`` at full size on the same netlist, the patched RTL of 1.1
synthesized with the synthesis script of 1.2 against the 625 ps constraints (83,902 cells). Setup and
hold are the ECO stage's last timing on extracted wires, hold at FF.

====  ===================================================  ===========  ==========  ===============
Run   Change                                               Setup, SS    Hold, FF    Sign-off
====  ===================================================  ===========  ==========  ===============
S1    prices of 1.2 without the power price                +13.36 ps    +4.07 ps    +16.60 / +2.38
S2    S1, chains stitched after placement, port cells      +13.85 ps    +4.11 ps    +15.43 / +1.90
S3    S2, hold margin 7 ps in the flow and the ECO stage   +3.99 ps     +7.07 ps    not run
S4    S2, hold margin 7 ps in the ECO stage alone          +13.85 ps    +7.08 ps    +15.43 / +4.64
====  ===================================================  ===========  ==========  ===============

The sign-off column gives setup at SS and hold at FF from ``signoff run --only`` with the timing checks
(S1, S2) and from the whole run (S4). S1 and S3 were made from settings in the working tree that were
changed before they were committed, S2 from those of commit 8b5155d with the ECO stage's hold margin at
4 ps and 6 threads, and S4 from commit 8b5155d, at the release's 8 threads for the layout and 6 for the
ECO stage. S2 and S4 give the same figures at every stage before the ECO stage, so the thread count did
not change the layout.

Prices
------

The study's runs A1 to A4 (*Speed-grade study: 1.1's function at 625 ps*, section The four price
changes apart) showed that of the trial's four price changes only the dropped power price is needed at
625 ps. With it, the tree missed by 26.7 ps on 3,413 endpoints. Release 1.3 keeps the other prices of
1.2, so spare slack is spent on power, repairs run at normal effort and no register is copied. Every
other low-power setting of 1.2 stays as well: no SLVT flops or BUFx12 in the tree, the leaves' looser
slew aim, the balance of ``csr_clk`` against the settings copy, repair of the missing hold ends alone,
and the 20% global-routing reserve. The power price is the one setting of 1.2 that is dropped. S1
used these prices and met the margins at the ECO stage with +13.36 ps.

Scan chains and port cells
--------------------------

With the pins of 1.1 fixed, the flow skips its placement without pins, and the stitch of 1.0 and 1.2,
which runs there, meets cells that are not placed yet. The chains of 1.2 therefore follow netlist order,
and their ends lie where the netlist puts them: the driver of ``scan_out[2]`` stood 44.0 um from its pin
in L1. In S1 the stitch placed the cells once more on its own, and the later timed placement moved them,
so the chains did not shorten (59.3 mm of scan wire against 56.9 mm in L1) and one scan output's buffer
stood 12.1 um from its pin.

From S2 on, ``flow/g1600/global_place.tcl`` stitches after the timed global placement, on the placement
that the flow keeps. Each core chain takes an upright strip of 983 or 984 flops, which it runs in six
columns, up and down, so that it starts and ends at the south edge, and the strips go to the chains in
the order of their pins along that edge. The tree step's regrouping by clock leaf keeps each chain's
first and last flop. ``flow/g1600/port_cells.tcl`` then moves each port's own buffer, inverter or tie to
its pin before the first legalization, and ``flow/g1600/detail_place.tcl`` fixes it there, where in
L1 later legalizing had moved ``out_tready``'s buffer and the cell behind ``scan_in[11]`` by 4.6 and
5.6 um. ``scripts/check_port_cells.py`` (``make g1600-port-check``) measures from each pin to the
outline of the nearest cell on its net, and sums the scan wire as Manhattan steps between cell centres.

=================================  ====================  ===================
Figure, final DEF                  L1 (1.2)              S4 (1.3)
=================================  ====================  ===================
Worst input, first cell to pin     8.1 um, scan_in[11]   4.9 um, rnd_tvalid
Worst scan output, driver to pin   44.0 um, scan_out[2]  2.9 um, scan_out[2]
Worst other output, driver to pin  23.5 um               4.4 um
Scan wire                          56.9 mm               45.0 mm
Of which pins to chain ends        3.3 mm                1.6 mm
=================================  ====================  ===================

The check reads L1's final DEF as a failure, on ``out_tready`` and ``scan_in[11]`` over 6.1 um and seven
scan outputs over 8 um, and a planted fault of the 1.3 configuration moves the driver of
``scan_out[2]`` 30 um north and is caught. After the stitch the chains held 25.9 mm of wire at placement,
and the tree's regrouping by leaf took them to 45.0 mm. That regrouping is what keeps shift hold
padding low between leaves, but the shorter chains still take more hold cells on scan paths than 1.2's
(346 against 93, section Side by side).

Hold margin
-----------

``scripts/hold_correlation.py`` (``make g1600-hold-correlation``) times the final database at SS and FF
as the ECO stage does and compares each endpoint with the sign-off run's. On S2, with the margin of 1.2
(4 ps):

======  ===========================  ===================================  =================================
Corner  Ends within 20 ps (flow)     Sign-off minus flow, worst there     Worst of all ends
======  ===========================  ===================================  =================================
SS      33                           -3.3 ps (a lane's rendered word)     -21.8 ps (an SRAM write data pin)
FF      9,260                        -6.3 ps (``u_settings_copy.bias``)   -11.9 ps (an SRAM write data pin)
======  ===========================  ===================================  =================================

The worst of all ends lie on paths with 100 ps or more of hold. Among the ends near their limit, sign-off
read FF hold up to 6.3 ps below the flow's, which took S2's 4.11 ps at the ECO stage to +1.90 ps at
sign-off. The ECO stage's margin is therefore 7 ps for 1.3. S3 set the same 7 ps in the flow's own
repairs too, and those put two hold cells on the ``rnd_tvalid`` path into the rendered skid buffer
(``hold7588``, ``hold8102``), whose setup then read +0.29 ps after routing and +3.99 ps after the ECO
stage, and the ECO's undone repair moves left 114 nets without wires (below). S4 keeps the flow's 4 ps
and pads to 7 ps at the ECO stage alone: 122 hold cells for 114 ends under 7 ps at FF, after which
sign-off read +4.64 ps at FF. The same comparison on S4 gave the same spread (FF -6.3 ps at worst near
the limit).

ECO stage
---------

In S3 the ECO stage's setup repair tried and undid moves on nets that it then left without wires, and
extraction found 114 open nets (RCX-0577) after the stage had reported clean routing. ``flow/eco.tcl``
now holds every signal net without wires to its check after routing, so that such a net stops the stage.
No net of F2, E1 or L1 lacked wires (their extraction reports no open net), so those layouts do not
change. The flow gate of 1.3 (``make g1600-flow-check``) holds the routed block before the ECO stage to
no router violation and no overflow and prints its slack, and holds the ECO stage, the flow's last, to
its slack too: routing left S4 at -0.11 ps of FF hold, which the ECO stage repaired.

Timing of S4
============

The whole sign-off run on S4 (``build/signoff/g1600_s4``): setup +15.43 ps at SS, +84.9 ps at TT and
+119.3 ps at FF; hold +15.34 ps at SS, +11.40 ps at TT and +4.64 ps at FF; shift setup +6.71 ns. Its
worst paths at SS:

::

   rnd_tvalid (input port)                    -> u_rnd_skid.count[1]                          +15.4 ps
   rnd_tvalid (input port)                    -> u_rnd_skid.ready_q                           +16.0 ps
   g_lane[0].u_lane.g_tap[12].weighted_confidence[0] -> u_weight_sum.row_weighted[2][12]      +19.2 ps
   g_lane[0].u_lane.u_class_mean.mean[16]     -> u_class_mean.distance[8]                     +19.7 ps

and at FF hold the lanes' delay lines and the taps' confidence stages, from +4.6 ps. Before placement's
timing repair, with ideal clocks, S4 read -59.6 ps (``3_place_summary.rpt``); after the tree and its
repair +15.1 ps, within 5% of the period before routing began.

Port interfaces, from ``make g1600-study-final`` on each final layout (the flow's timing on extracted
wires, setup at SS and hold at FF), beside Q2 after the tree at 625 ps and L1 at 709 ps:

=================  ===  ===================  ===================  ===================
Interface          Dir  Q2 (after the tree)  L1 (709 ps)          S4
=================  ===  ===================  ===================  ===================
camera inputs      in   +33.7 / +4.1         +83.1 / +6.7         +49.4 / +11.5
``cam_tready``     out  +79.0 / +62.7        +168.4 / +62.9       +75.4 / +67.4
rendered inputs    in   +33.5 / +3.1         +53.2 / +4.5         +13.7 / +12.2
``rnd_tready``     out  +36.0 / +51.8        +99.0 / +60.8        +43.2 / +52.3
``out_tready``     in   +34.0 / +15.3        +78.0 / +18.0        +30.7 / +17.5
output stream      out  +62.0 / +29.6        +160.3 / +31.5       +75.5 / +28.4
AXI4-Lite inputs   in   +235.7 / +4.9        +398.7 / +7.9        +232.0 / +8.9
AXI4-Lite outputs  out  +284.5 / +30.4       +339.9 / +36.7       +239.4 / +37.6
``rst_n``          in   +92.0 / +8.3         +171.2 / +8.1        +67.8 / +17.0
``csr_rst_n``      in   +276.6 / +13.8       +469.2 / +11.6       +295.5 / +11.4
``scan_in``        in   +42.6 / +7.4         +118.6 / +8.0        +28.2 / +12.5
``scan_out``       out  +30.7 / +44.8        +62.6 / +35.0        +62.8 / +29.1
=================  ===  ===================  ===================  ===================

The rendered inputs' ``tvalid`` path into the skid buffer's count and registered ``tready`` is the
block's worst setup path, at +13.7 ps here and +15.4 ps at sign-off, above the 10 ps margin, so none of
the study's port levers was applied. Port-register skew is 26.3 ps at sign-off (limit 30 ps).

The RTL's clock gates, placed near the root with enables from stream valid, have +164.4 ps of setup at
their enables at worst (``g_lane[0].u_lane.g_gate[8]``). The 104 gates that synthesis added among their
registers have +30.7 ps at worst (``clockgate$_63``), against +61.0 ps in L1 at 709 ps. Both are from
the same tables; sign-off's slack check, which includes every gating check, passed at every corner.

Side by side
============

``1.2`` is run L1 (whole sign-off run of the release, ``build/signoff/occlusion_blender_lp`` of the
release make on commit ec4c841), ``1.3`` run S4 (the whole sign-off run and ``--only power,ir,goals``
on it). Power is at TT on the workload run at each release's own period.

======================================  ==================  ==================
Figure                                  L1 (1.2, 709 ps)    S4 (1.3, 625 ps)
======================================  ==================  ==================
Setup slack, SS (func)                  +15.40 ps           +15.43 ps
Hold slack, FF / SS                     +3.45 / +15.63 ps   +4.64 / +15.34 ps
Setup slack, shift                      +6.66 ns            +6.71 ns
Port-register clock skew                19.5 ps             26.3 ps
Clock latency / skew, SS                270 / 42 ps         277 / 55 ps
Clock-pin slew, TT                      33.2 ps             34.3 ps
Static IR drop, VDD / VSS               0.72% / 0.94%       0.82% / 1.03%
Power at the workload                   119.57 mW           135.06 mW
Standard-cell power                     48.73 mW            57.53 mW
Idle standard-cell power (own check)    3.94 mW, 8.09%      4.77 mW, 8.30%
Cell area                               13,154 um2          13,639 um2
Utilization, after placement / final    64% / 64.6%         65% / 66.1%
Wire length                             534,936 um          547,705 um
Vias                                    787,178             798,832
SLVT share (own check)                  4.7%                17.5%
Hold cells (hold buffer script)         1,120               1,208
Placed instances, placement / final     80,358 / 83,241     86,720 / 88,918
Synthesized cells                       77,252              83,902
======================================  ==================  ==================

Standard-cell power at 625 ps is 57.53 mW against the limit of 62.5 mW, which is 1.1's energy a pixel
(55.10 mW at 709 ps). Per pixel it is 8% below 1.1 and 4% above 1.2. Idle power is 4.77 mW against
5.60 mW, and 8.30% of the workload figure. SRAM power is from the typical-only views and is an
estimate.

The sign-off power check's instance table, split by ``scripts/power_groups.py``, in mW:

=============================  ========  ========
Group                          L1        S4
=============================  ========  ========
Sequential (scan flops)        25.16     28.31
Clock network                  7.89      9.90
Combinational                  15.68     19.33
Standard cells                 48.73     57.53
Of which leakage               0.13      0.23
SRAM macros (instance table)   51.34     58.02
=============================  ========  ========

=============================  ========  ========
Unit                           L1        S4
=============================  ========  ========
Lanes (both)                   37.14     43.41
Clock network                  7.89      9.90
Compare stage                  1.04      1.13
Line buffer rows               0.52      0.66
Camera skid buffer             0.55      0.60
Rendered skid buffer           0.49      0.55
Output FIFO                    0.50      0.57
Column feed                    0.21      0.26
All others                     0.39      0.45
=============================  ========  ========

Every group scales with the clock. The sequential and clock groups rise by 12.5% and 25%, against the
13.4% of the clock itself, and the combinational group by 23%, because synthesis at 625 ps gave 6,650
more cells with more SLVT, and the tree has 130 more buffers.

Instances by kind, counted from the final DEFs by master and instance name (clock buffers by the tree's
names, hold cells as HB masters or ``hold`` names, fill and tap cells left out):

======================================  ==========  ==========
Kind                                    L1          S4
======================================  ==========  ==========
Scan flops                              15,237      15,237
Clock gates                             164         164
Clock buffers                           819         949
HB and hold cells                       2,203       1,898
Other buffers                           1,327       1,401
Inverters                               18,108      18,855
Adder cells (FA, HA, MAJ)               10,777      9,871
Other logic                             34,593      40,530
SRAM macros                             13          13
All instances                           83,241      88,918
======================================  ==========  ==========

Hold cells by path class (``make lp-hold-buffers`` and ``make g1600-hold-buffers``):

==========  ==========  ==========
Class       L1          S4
==========  ==========  ==========
SRAM        1           3
Scan        93          346
Crossing    368         388
Port input  74          64
Functional  584         407
All         1,120       1,208
==========  ==========  ==========

Of the 5,677 more instances at the end, 5,937 are other logic from the synthesis at 625 ps, and timing
repair and the tree add 2,198 between placement and the final layout (2,883 in L1). The 122 hold cells of
the ECO stage are among them. No stage was added, and no cell was added to hold a count. Utilization is
65% after placement and 66.1% at the end, in the fixed outline, and global routing ended with no
overflow with 20% of each layer held back, as in 1.2.

Registers
=========

1.3 keeps the 372 registers that are constant or equal from reset on, as 1.2 does: the netlist comes
from the same synthesis script, which keeps them, and a netlist without them was not proved equal to
the RTL. ``make g1600-equiv`` proves S4's final netlist equal to the patched RTL in full, with the clock
gates taken as enables and ``scan_en`` held at 0, which covers every cell that placement and repair
changed.

Not run or left open
====================

* S1's and S3's settings were not committed, and their databases were overwritten by S4. Their figures
  here are from the logs of their runs.
* The sign-off command's ``rtl`` check is not a full proof, as on the earlier releases. ``make
  g1600-equiv`` is.
* SRAM timing and power are estimates from typical-only views.
* The power price of 1.2 was dropped, and no other power lever was tried at 625 ps.
* The shorter chains took 253 more hold cells on scan paths than 1.2, and a scan order that trades wire
  against those cells was not tried.
* The first-cell distances of the clock ports are not measured, since their first cells are the clock
  trees' roots.
