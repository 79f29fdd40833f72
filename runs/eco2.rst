===================================================
ECO 2: a stripe-done flag in STATUS (release 1.4.1)
===================================================

Release 1.4.1 adds STATUS bit 4, ``stripe_done``, which is set at the edge at which ``busy`` falls at the
end of a stripe and cleared by a write of 1 under the rules of the error flags (*Occlusion Blender
Interface*, sections Registers and Where requests meet). The fix is made in the metal layers of the
routed 1.4 block (run K5) with its spare cells. This record gives the state of that work: the function
and its tests are in, the connections and the routing of the changed nets run on K5's database, and the
hold fix, the proof, the ECO's final layout and its sign-off are not done yet. Release 1.4.1 does not
exist yet, and 1.4 stays the release.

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

Checks on the routed layout
===========================

* ``make eco2-check-floorplan``: 54 passed, 273 unused spare flops left out and the 3 used ones judged
  as functional flops (clocked, on a chain, on the scan-enable tree).
* ``make eco2-spare-check``: 11 passed; 20 used spares, each on the ECO's list; 2,878 unused spares
  left (133 BUFx2, 273 SDFHx1, 273 NAND2x1, 274 NOR2x1, 410 INVx1, 136 AND2x2, 137 AO22x1, the others
  138); the worst point 9.57 um from an island, and 22.19 um from one of the 132 islands still whole.
* With the used spares judged by connection, 1.4 reads the same pass lines and figures as before in the
  floorplan check, the spare check and the clock report.

Timing
======

``make eco2-timing`` times K5's DEF and the routed fix with the same script (``flow/eco2/timing.tcl``:
both corners in one session, parasitics extracted from each DEF, ``constraints/func.sdc``, propagated
clocks). These are the flow's figures, not sign-off's:

=========================  ===========  ==============  ===========
Figure (ps)                K5           First routing   Routed fix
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

Ends that the fix does not touch move through the two clock leaves, which gain new sinks and are routed
again. In the first routing ``g_lane[1].u_lane.g_tap[1].u_tap.product_high[10]`` lost 3.7 ps of setup
(its worst path launched 3.8 ps later from a settings copy flop on ``clknet_leaf_39_clk``) and
``u_settings_copy.last_row[11]`` lost 1.5 ps of hold at FF. In the routed fix the first end is at
+11.06 ps (K5 +11.81), and the worst FF hold end is the scan input of
``g_lane[0].u_lane.u_center_color_9.g_stage[8].data[18]`` at +3.51 ps (K5 +5.17 ps), under the ECO
stage's margin of 5 ps, with its capture clock 1.7 ps later. Why that end's clock moves was not traced.
This is the effect that the review's finding D3 names, and it comes from the leaves' own new wire and
pins, which routing the changed nets alone cannot avoid.

Not done
========

* The proof of the connected netlist against the patched RTL (``make eco2-equiv`` on the first
  connections' database, before the hold pad and before routing) ended INCONCLUSIVE after 514 s: no relation between the registers was found,
  and no difference was shown. The same proof of K5's unchanged netlist against the patched RTL ends in
  NOT-EQUIVALENT within about two minutes, with the difference at ``csr_rdata[4]``, as it must without
  the flag. Both runs print the same generic diagnosis (about 15,600 points, 654 and 660 registers
  without a partner), so it does not locate a fault. Whether the connections are wrong or the search
  cannot pair the three spare flops with the new registers by behaviour is not known; the bench has not
  been run on the connected netlist either.
* Shift-mode timing and hold on the new hops, the full list of the tapped leaves' other sinks before and
  after, and the one FF hold end under 5 ps.
* No final database, GDS, views, sign-off run, power, scan shift simulation, picture, integration notes
  or run table row for 1.4.1.
