===================================================
ECO 2: a stripe-done flag in STATUS (release 1.4.1)
===================================================

Release 1.4.1 adds STATUS bit 4, ``stripe_done``, which is set at the edge at which ``busy`` falls at the
end of a stripe and cleared by a write of 1 under the rules of the error flags (*Occlusion Blender
Interface*, sections Registers and Where requests meet). The fix is made in the metal layers of the
routed 1.4 block (run K5) with its spare cells, by ``make eco2``, and its layout is run W1. No cell of
K5 is added, removed, resized or moved, fill included, and M8, M9 and the supply grid are K5's. The
whole sign-off run on W1 ended in SIGNOFF PASS (section Sign-off).

Function and tests
==================

The patches in ``eco/`` apply on top of those of ECO 1 (``make eco2-src``):

=========================  ===================================================================================
Patch                      Change
=========================  ===================================================================================
``eco2_rtl.patch``         ``clear_request`` 4 bits wide in the register file, the top level and
                           ``stripe_control`` (its port, ``clear_request_q`` and ``clear_pulse``), the flag
                           register under the core reset, and STATUS read as ``{27'd0, stripe_done,
                           error_flags, busy}``
``eco2_model.patch``       the model sets the flag at each stripe end, clears it at a core reset, and its
                           self-test gains the flag's rules
``eco2_bench.patch``       the directed tests below, and STATUS & 0x1E compared with ``status.hex``
``eco2_cases.patch``       ``status.hex`` holds STATUS bits 4 to 1: 0x10 in every case, 0x1E in framing
=========================  ===================================================================================

The bench steers each stripe end to a chosen ``clk`` edge from the ports alone. It holds back a short
stripe's last pair (one row of 24 beats, no output), releases it so that it is taken at the planned edge,
and checks the edge that it was taken at. It measures that ``busy`` falls 5 edges after the last pair,
and every STATUS access is performed at a planned edge that the bench also checks. The new tests:

* two stripes back to back under a STATUS poll every 4 ``csr_clk`` cycles that never sees ``busy`` low,
  and still reads the flag;
* 0x10 clears the flag, a write with ``wstrb[0]`` low does not, and 0x2, 0x4 and 0x8 leave it while
  0x10 leaves the error flags;
* a stripe end one core cycle before the clearing write (never seen: the read at the write returns
  ``busy`` 1 and the flag 0, the next read 0), at the write's edge, and in the first and second core
  cycle of the request;
* the read performed at the clearing edge returns the flag before the clear;
* a core reset in mid-traffic clears the flag, a register-file reset keeps it, and an access in the
  first cycle after each is served;
* bits 31 to 5 of STATUS read 0, in every run's last STATUS check.

Results:

* ``make eco2-cases-check``: the patched model writes the patched cases, its self-test passes (102
  checks).
* ``make eco2-bench ECO2_FUNCTION_CHECKS=lock,design,bench`` on the patched RTL: bench 16 of 16 items
  passed. With ``+keep_going`` the bench fails in all 12 runs on the RTL of 1.4, among them ``poll at
  edge 3433 reads 0x00000001, expected 0x00000011`` and ``first STATUS read after the register-file
  reset reads 0x00000001 response 00, expected 0x00000011``. Two checks cannot fail on 1.4 by their own
  result (the stripe end at the write's edge with the flag clear, and bits 31 to 5), so bit 31 of
  STATUS was driven high in a scratch copy once, and the check failed with ``STATUS reads 0x80000000,
  bits 31:5 must read 0``.
* The sign-off run's gate-level simulation (``gatesim``): all 12 runs of the patched bench pass on the
  synthesized netlist and on W1's final netlist, each from three random starts and from all ones.
* Mutants of the patched RTL (the sign-off command's draw): 30 of 30 and 20 of 20 killed. None of them
  changes the flag's logic, so this run does not measure the new tests, and no mutant of the flag was
  made by hand.

Weaknesses of the bench: the flag is timed to the edge only on stripes without output; a clearing write
that the register-file reset abandons is covered with its data half only; and the request already raised
when the register-file reset arrives cannot be stopped by it anyway, so that check is weak.

Connections on the 1.4 database
===============================

``make eco2-connect`` (``flow/eco2/connect.tcl``) reads K5's final database and finds every net by query
from named registers, not by the netlist's internal names:

==================================  =============================================================================
Net                                 Query
==================================  =============================================================================
STATUS write decode                 the one input shared by the data gates of ``clear_request[0..2]``
register-file reset, inverted       the input beside write data bit 1 in the data gate of ``clear_request[0]``
core reset and its inverse          the NOR2 into ``clear_request_q[0]`` beside the request, and its inverter's input
stripe end                          the hold term of the ``busy`` register's data gate, behind its inverter; checked
                                    to take the ``draining`` register
STATUS read decode                  the term ANDed with error flag 0 in the cone of read data bit 1
read value bit 4                    the non-reset input of the NOR2 into read data bit 4
clock leaves                        the clock nets of ``clear_request[0]`` and ``clear_request_q[0]``, each checked to
                                    clock all three bits
==================================  =============================================================================

The fix takes 20 spare cells in six islands (``eco2_spares.csv``; distances from the centre of the
registers served):

======================  =======  ======================================  ============
Spare                   Island   Function                                Distance um
======================  =======  ======================================  ============
``spare_41_flop_0``     41       ``clear_request[3]``                    5.8
``spare_41_nand2_0``    41       request enable (decode and reset)       5.0
``spare_41_nor2_0``     41       request data (write data bit 4)         5.3
``spare_41_inv_0``      41       hold pad of the delayed request         10.5
``spare_41_inv_1``      41       hold pad of the delayed request         10.6
``spare_41_buf``        41       hold pad of the delayed request         10.5
``spare_29_flop_0``     29       ``clear_request_q[3]``                  4.6
``spare_29_nor2_0``     29       delayed request data                    3.4
``spare_29_inv_0``      29       request in the core                     2.3
``spare_29_nand2_0``    29       clear pulse                             3.7
``spare_29_flop_1``     29       ``stripe_done``                         4.3
``spare_29_inv_1``      29       flag                                    2.4
``spare_29_ao22``       29       flag set or held (B2 on the tie high)   2.1
``spare_29_and2``       29       flag out of reset                       3.1
``spare_30_nand2_1``    30       STATUS read of the flag                 8.1
``spare_30_and2``       30       read value bit 4                        8.5
``spare_46_buf``        46       scan leg into ``spare_29_flop_0``       7.9
``spare_29_buf``        29       scan leg out of ``spare_29_flop_0``     3.9
``spare_35_buf``        35       scan leg into ``spare_29_flop_1``       9.8
``spare_40_buf``        40       scan leg out of ``spare_29_flop_1``     16.6
======================  =======  ======================================  ============

The read island is the one nearest the centre of read data bit 4 and the two gates that drive the read
value and the STATUS read decode. The hold pad is described under timing.

The connections also write, for the proof, the name that the synthesis of the patched RTL gives each
new register (``eco2_registers.txt``), taken from the register beside it: ``clear_request[2]`` gives
``u_csr_regfile.clear_request[3]$_SDFF_PP0_``, ``clear_request_q[2]`` gives
``u_stripe_control.clear_request_q[3]$_SDFF_PP0_``, and ``error_flags[0]`` gives
``u_stripe_control.stripe_done$_SDFF_PP0_``.

The request flop hangs on ``clknet_leaf_11_csr_clk`` (five BUFx4/BUFx8 levels and four delay buffers
below ``csr_clk``), the two core flops on ``clknet_leaf_39_clk`` (five levels below ``clk``). Neither
leaf passes a clock gate. The script clears ``dont_touch`` on each spare gate and tie net that it
reconnects and sets it again.

Chains. In K5 the core chains of 983 flops are 1, 2, 3, 12 and 13, not 10 to 14 as in 1.0, and all five
run in strips right of x = 170 um, more than 100 um from the stripe control. The core flops go into
chains 12 and 13, which keeps the core chains within 983 to 984 flops, and each breaks the hop of its
chain nearest to it: 212 um and 251 um more scan wire, each leg driven by a spare buffer so that no
functional output carries the long wire. The request flop goes into chain 15 between
``spatial[91]`` and ``spatial[93]`` with no added wire. Every new flop takes the scan enable of the
registers that it joins (``net633``, 33 loads before and 36 after). The chain list of 1.4.1 is written with the
connections (``scan_chains.txt``), and chains 12, 13 and 15 each change parity.

Routing
=======

``make eco2-route`` routes the 46 changed nets in a scratch session from the patched DEF, with the other
96,181 nets held as special wiring (1,573,818 shapes), and splices their wiring into the patched DEF
(``flow/eco2/route_scratch.tcl``, ``scripts/eco_route_splice.py``). The router reported 0 DRC violations,
0 antenna violations and no net unrouted in 6.3 s, and a session reading the spliced DEF found no wiring
fault and no DRC violation. Every held net's entry is byte for byte that of K5's DEF, and so are the
components, pins, vias and special nets. (The splice report counts 246,749 lines outside NETS as
different from K5's DEF, because the layout writer's comment line at the head of K5's DEF is missing and shifts the rest by a
line.)

Wiring of the changed nets against K5:

=====  ============  ============  ========  ========  ======  ======
Layer  Segments K5   Segments      Patches   Patches   Vias    Vias
                     1.4.1         K5        1.4.1     K5      1.4.1
=====  ============  ============  ========  ========  ======  ======
M2     372           336           19        52
M3     203           255           8         28
M4     62            232           11        29
M5     29            159           20        95
M6     19            57            3         1
M7     8             9             0         0
V1                                                     351     366
V2                                                     246     262
V3                                                     73      199
V4                                                     33      204
V5                                                     20      92
V6                                                     16      18
=====  ============  ============  ========  ========  ======  ======

The four scan legs are the longest new nets (116 to 142 um). The read value and read decode nets grow
from 12.5 to 37.0 um and from 20.4 to 37.4 um, and the two tapped clock leaves are routed again whole,
from 52.9 to 58.2 um and from 69.7 to 73.8 um.

M1, V7, M8 and M9 carry no changed wire, so the fix needs the masks of M2 to M7 and V1 to V6.

Clock taps
==========

``make eco2-timing`` lists every sink of the two tapped leaves on K5 and on W1, with its clock arrival
(SS late, FF early) and its worst hold slack at FF into its data pins (flow timing, ``timing.log``):

============================================  ==========================  ==========================
Sink                                          K5: SS / FF arrival, hold   W1: SS / FF arrival, hold
============================================  ==========================  ==========================
``clknet_leaf_11_csr_clk``
``spare_41_flop_0`` (``clear_request[3]``)    (not on the leaf)           310.05 / 149.21, +13.24
``clear_request[0]``                          307.15 / 147.91, +17.34     309.81 / 148.99, +17.53
``clear_request[1]``                          307.61 / 148.33, +14.84     310.32 / 149.45, +14.83
``clear_request[2]``                          307.20 / 147.95, +13.61     309.87 / 149.05, +12.11
``enable``                                    307.17 / 147.93, +17.94     309.77 / 148.96, +18.18
``row_beats[8]``                              309.96 / 150.35, +40.85     313.11 / 151.86, +39.07
``clknet_leaf_39_clk``
``spare_29_flop_0`` (``clear_request_q[3]``)  (not on the leaf)           318.38 / 151.60, +12.86
``spare_29_flop_1`` (``stripe_done``)         (not on the leaf)           318.37 / 151.60, +20.98
``clear_request_q[0]``                        315.28 / 150.31, +15.20     319.40 / 152.38, +15.71
``clear_request_q[1]``                        315.42 / 150.43, +16.25     319.66 / 152.58, +16.21
``clear_request_q[2]``                        314.92 / 150.03, +15.89     319.33 / 152.32, +15.54
``error_flags[0]``                            315.18 / 150.23, +13.20     319.40 / 152.38, +11.82
``error_flags[1]``                            315.47 / 150.47, +16.41     319.80 / 152.69, +16.25
``error_flags[2]``                            314.75 / 149.89, +27.91     318.95 / 152.03, +25.88
``busy``                                      316.53 / 151.28, +20.08     320.98 / 153.66, +23.35
``settled``                                   315.56 / 150.53, +16.71     319.97 / 152.83, +17.05
``line_row1[0]``                              314.17 / 149.41, +21.75     319.57 / 152.51, +18.07
``line_row1[1]``                              314.17 / 149.41, +17.79     319.57 / 152.50, +17.31
``line_row1[2]``                              314.31 / 149.52, +16.81     319.43 / 152.40, +17.18
``line_row1[3]``                              314.30 / 149.52, +18.37     319.46 / 152.43, +19.22
``line_row1[4]``                              314.33 / 149.54, +11.07     319.45 / 152.42, +8.16
============================================  ==========================  ==========================

Arrivals are in ps and hold slacks in ps. The request flop's clock arrives within 0.3 ps of the
request bits at both corners, and the core flops' 1.0 to 1.3 ps before the delayed request bits. The leaves carry one and two more sinks and more wire, so they arrive
2.6 ps (``csr_clk``) and 4.4 ps (``clk``) later at SS, and every other sink moves with them. The worst
other sink, ``line_row1[4]``, keeps +8.16 ps of hold at FF, above the ECO stage's 5 ps.

Scan hops in shift mode
=======================

``make eco2-timing`` also times the new hops with ``constraints/shift.sdc`` (10 ns, ``scan_en`` at 1),
each leg on W1 and the hop that it breaks on K5 (flow timing):

=======  ==========================================  ===============  ===============
Chain    Hop                                         SS setup (ns)    FF hold (ps)
=======  ==========================================  ===============  ===============
15       K5: ``spatial[91]`` to ``spatial[93]``      +9.88            +18.46
15       W1: ``spatial[91]`` to the request flop     +9.88            +13.24
15       W1: the request flop to ``spatial[93]``     +9.85            +22.09
12       K5: ``mean[36]`` to ``mean[26]``            +9.86            +24.56
12       W1: ``mean[36]`` to ``spare_29_flop_0``     +9.77            +33.67
12       W1: ``spare_29_flop_0`` to ``mean[26]``     +9.70            +65.39
13       K5: ``entry[40]`` to ``entry[28]``          +9.87            +20.21
13       W1: ``entry[40]`` to ``spare_29_flop_1``    +9.76            +40.06
13       W1: ``spare_29_flop_1`` to ``entry[28]``    +9.68            +73.89
=======  ==========================================  ===============  ===============

Each new leg meets hold at FF by more than the ECO stage's 5 ps without padding: the long legs carry
their spare buffers and wire, and the request flop's legs add no wire to chain 15.

Final database
==============

``make eco2`` runs the connections and the routing, then reads the spliced DEF into a database with the
supply rules of the grid, the ``dont_touch`` marks that the connected database holds (2,898 cells and
551 nets, ``flow/eco2/final.tcl``) and the constraints of K5, and writes ``6_1_fill.odb``. The flow's
final report and GDS steps follow in the results variant ``eco2``, in about one minute in all. The
final DEF has the same checksum on each rebuild (5fa3e2d2), and the flow gate reads the route check of
the spliced layout (``make eco2-flow-check``: 0 wiring faults, 0 router violations, 0 antenna
violations; setup +9.94 ps, hold +3.51 ps, flow timing).

Proof
=====

``make eco2-equiv`` proves W1's netlist equal to the patched RTL, with the scan enable held at 0 and
every register free: EQUIVALENT, the checker's certificate accepted, in 28 s. The proof's copy of the
netlist gives the three used spare flops the names in ``eco2_registers.txt``, which the checker takes as
a guess of the pairing and proves like any other; the netlist itself keeps the spare names. Without the
names the same proof ended INCONCLUSIVE twice, after 514 s on the connected database and 516 s on W1,
with no relation between the registers found and no difference shown. With the names of the two core
flops swapped it ended INCONCLUSIVE after 520 s, a fail, so a wrong guess does not pass. The sign-off
run's own proof of the final netlist against the synthesized one passed register by register, and its
check against the RTL rests 2,481 of 48,804 compare points on 20,000 random cycles, as for K5.

Checks on the final layout
==========================

The own checks on W1 (``make eco2-checks``):

* floorplan check: 54 passed, 273 unused spare flops left out and the 3 used ones judged as functional
  flops (clocked, on a chain, on the scan-enable tree);
* flow gate: PASS (above);
* spare check: 11 passed; 20 used spares, each on the ECO's list; 2,878 unused spares left (133 BUFx2,
  273 SDFHx1, 273 NAND2x1, 274 NOR2x1, 410 INVx1, 136 AND2x2, 137 AO22x1, the others 138); the worst
  point 9.57 um from an island, and 22.19 um from one of the 132 islands still whole;
* clock report: PASS, 14,757 ``clk`` and 483 ``csr_clk`` registers, insertion delays +1.6 ps apart at
  SS and 0.0 ps at FF, port skew 25.1 ps (``clk``) and 11.6 ps (``csr_clk``) at SS;
* instances: 82,942 placed and 87,954 final, as in K5 (the line that counts spare cells apart counts them
  by name, used ones included); SLVT share 5.3%;
* port cells: PASS, 5.1 um at the worst input and 3.0 um at the worst scan output;
* scan shift: all 16 chains shift with the chain list of the ECO, 12 and 13 at 984 flops and even
  parity, 15 at 483 and odd parity, the others as in K5;
* four-state reset check of the patched RTL: PASS;
* idle power: 3.92 mW of standard cells idle against 49.18 mW busy, 7.97% (K5 3.91 mW, 7.96%);
* drop-in: the abstract of 1.4.1 has the outline and all 387 pins of 1.4's, shape for shape; the LEF
  lists ``VDD`` and ``VSS`` first, which is the only difference in its text.

Faults planted in the configuration and caught by the sign-off run: a used spare flop with its scan
pins on the tie net (``FAIL scan coverage``), a spare used off the ECO's list (``used but not listed``)
and a used spare flop with its clock on the tie net (``clock pins without a propagated rising clock``).

Timing
======

``make eco2-timing`` times K5's DEF and W1 with the same script (``flow/eco2/timing.tcl``: both
corners in one session, parasitics extracted from each DEF, ``constraints/func.sdc``, propagated
clocks). These are the flow's figures:

=========================  ===========  ==============  ===========
Figure (ps)                K5           First routing   W1
=========================  ===========  ==============  ===========
Setup at SS, worst         +9.92        +8.10           +9.94
Setup ends under 10 ps     1            2               1
Hold at SS, worst          +15.83       +15.81          +15.79
Hold at FF, worst          +5.16        -8.57           +3.51
Hold ends under 5 ps, FF   0            3               1
=========================  ===========  ==============  ===========

In the first routing the request reached its delayed copy through one NOR2 and 1.7 um of wire and
missed hold at FF by 8.57 ps against the crossing's 28 ps uncertainty, where the existing request bits
have a hold buffer on the same path. A spare inverter pair and buffer in island 41 now sit on that input
alone, and the path meets hold at FF with +12.86 ps (setup +364.8 ps at SS). The other crossings
meet the ECO stage's 5 ps: into the flag +20.98 ps, and from the flag into read data bit 4 +73.89 ps at
FF, with 384.6 ps of setup at SS on the paths out of the flag.

The worst FF hold end of W1 in the flow's timing is the scan input of
``g_lane[0].u_lane.u_center_color_9.g_stage[8].data[18]`` at +3.51 ps (K5 +5.17 ps), under the ECO
stage's margin of 5 ps, with its capture clock 1.7 ps later. That end is not on a tapped leaf. Its
full paths on K5 and W1 (``ECO2_REPORT_ENDS``) differ only on the capture side, at the trunk below lane
0's clock gate 8: ``clkbuf_0__015957_`` +0.67 ps and ``clkbuf_2_3__f__015957_`` +1.00 ps. In the
extracted wires the trunk net ``clknet_0__015957_`` grows from 20.95 to 23.35 fF, and its largest
coupling partner in W1 is the new scan leg ``eco2_scan_in_29_flop_1`` (3.64 fF), the 116 to 142 um leg
into the ``stripe_done`` flop, which the router laid beside that trunk. The end meets hold, and
sign-off's worst FF hold end is elsewhere and as in K5. A later fix would keep its long legs off clock
trunks, with a spacing rule on the new nets or the clock nets held with a wider keep-out in the scratch
session.

Sign-off's timing beside K5's (whole runs, ``runs/signoff.csv``):

=============================  ==============  ==============
Figure                         K5 (1.4)        W1 (1.4.1)
=============================  ==============  ==============
Setup, func, SS                +12.33 ps       +12.45 ps
Hold, func, SS                 +16.10 ps       +16.07 ps
Hold, func and shift, FF       +2.94 ps        +2.92 ps
Setup, shift, SS               +6.66 ns        +6.66 ns
Port-register skew, SS         25.2 ps         25.0 ps
=============================  ==============  ==============

Power
=====

===================================================  ============  ============
Figure (TT, sustained workload)                      K5            W1
===================================================  ============  ============
Standard-cell power, sign-off (limit 49.5 mW)        49.30 mW      49.31 mW
Power with the macros, sign-off (estimate)           120.35 mW     120.36 mW
Idle standard-cell power, ``make eco2-power-check``  3.91 mW       3.92 mW
Static IR drop, VDD and VSS, sign-off                0.72%, 0.94%  0.72%, 0.94%
===================================================  ============  ============

Sign-off
========

``signoff run signoff/occlusion_blender_eco2.toml --record`` on W1 ended in SIGNOFF PASS with 31 checks
passed and antenna, levels and record not applicable (*Whole sign-off runs*, section Release 1.4.1, run
W1). ``frozen`` found 0 changes on the base layers, pins, pin order, outline, M8, M9, V7 and V8 against
K5's final DEF; the goals hold the cells added, removed, resized and moved at 0, and the run counts 46
nets rerouted (``nets_rerouted``). DRC ran its 258 rules on 74 of the die's 368 windows, and LVS traced
the metal to the cells' pins (0 opens of 96,229 nets, 0 shorts), since the kit has no LVS deck.

``make signoff SIGNOFF_ARGS=--release`` at commit b518311 rebuilt W1 bit for bit (DEF 5fa3e2d2) from a
rebuilt K5 (96550772) and ended in SIGNOFF PASS with nothing open for the configuration of 1.4.1, with 32
checks (the lock and the record among them) and the five configurations of 1.0 to 1.4 also passing; the
own checks of ``make eco2-checks`` passed in the same make, the views check among them (all views
agree) (*Whole sign-off runs*, section Release runs of all six configurations).

Not checked, and weaknesses
===========================

* The proof needs the register names: without them the checker's search found no pairing of the spare
  flops within 600 s.
* No mutant of the sign-off draw changes the flag's logic, so the mutant score does not measure the new
  tests.
* One FF hold end that the fix does not touch is under the ECO stage's 5 ps margin in the flow's timing
  (+3.51 ps), through 3.64 fF of coupling from a new scan leg onto a clock trunk; it was not padded or
  rerouted.
* The tapped leaves move every other sink's clock by up to 4.4 ps at SS; ``line_row1[4]`` keeps 8.16 ps
  of FF hold, and no other sink was padded.
* The test program of the chip must take chains 12, 13 and 15 at their new lengths and parities.
* The instance check's count of spare cells is by name; the floorplan, spare and clock checks decide
  by connection.
