============================================
Speed-grade study: 1.1's function at 625 ps
============================================

This study times the function of release 1.1 at the core clock of the 1.6 GHz speed grade, before any
RTL change is made for it. Nothing here is signed off. The layouts stop after the clock tree, or after
global routing for one line of the result, no detailed routing, extraction or sign-off run was made on
them, and every figure below is the flow's own timing at placement, after the tree or after global
routing, with estimated parasitics.

``make g1600-cts`` synthesizes the patched sources of 1.1 (the 1.0 RTL with ECO 1, unchanged) with the
synthesis script and settings of release 1.2, and runs floorplan, placement and the clock tree with
``flow/g1600/config.mk``, which is ``flow/lp/config.mk`` with the constraints of
``constraints/g1600/func.sdc``. That file is the functional SDC of 1.2 with ``clk`` at 625 ps and
``csr_clk`` at 1,250 ps. Uncertainty (21 ps setup, 8 ps hold, 20 ps more on crossings), 5% OCV, the SRAM
derates and the port budgets in picoseconds (camera 285, rendered 355, output 320, AXI4-Lite 780) are
those of 1.2. Scan flops and clock gates are in, and the pins are those of 1.1. This is run Q1, in the
results variant ``g1600``. ``make g1600-study`` writes the tables that the sections below quote, from
``scripts/timing_study.tcl`` (every endpoint, setup at SS and hold at FF, the worst path of each named
group) and ``scripts/timing_study.py`` (the tables, with the pipeline stage map
``scripts/timing_study_stages.ini``, read from the RTL). Run Q2, ``make g1600-trial``, is the same
netlist with the layout priced for timing instead of power (section Trial of the layout's prices).

The SS corner is 0.63 V, 100 C. Placement figures have ideal clocks and come before timing repair,
which the flow runs after the tree. The three releases do not read any of these files, and they
rebuild as before.

Result
======

=====================  ======  ========  =====  =====  =====  ======  ========  ======  =====
Run and stage          WNS     TNS       < 0    < -25  < -50  < -100  Hold, FF  Cells   SLVT
=====================  ======  ========  =====  =====  =====  ======  ========  ======  =====
Q1 synthesis estimate  -165.1  -76,879   n/a    n/a    n/a    n/a     n/a       83,902  3.1%
Q1 placement           -120.4  -72,798   2,335  1,449  347    2       n/a       86,996  0.6%
Q1 clock tree          -71.6   -105,240  3,020  2,007  808    0       +4.25     88,740  2.1%
Q2 placement           -11.5   -26       8      0      0      0       n/a       87,233  9.5%
Q2 clock tree          +17.1   0         0      0      0      0       +3.12     91,512  12.3%
Q1 global route        -27.0   -14,265   1,283  n/a    n/a    n/a     n/a       n/a     n/a
Q2 global route        +16.6   0         0      0      0      0       n/a       n/a     n/a
=====================  ======  ========  =====  =====  =====  ======  ========  ======  =====

Times are in ps at SS for setup, and the columns count the 31,500 endpoints whose setup slack lies under
each figure. The synthesis estimate times ideal clocks with wires by fanout, before any repair. Cells
are those of the flow's own summary, SLVT their share. Utilization after the tree is 66.1% in Q1 and
66.9% in Q2, against 63% at the floorplan. The global-route rows (``make g1600-grt``, which
``make g1600-trial`` runs for Q2) come from the flow's report after the repair that follows global
routing, and the count of failing endpoints from that repair's log. The final congestion report had 9
overflowing gcell edges in Q1 and none in Q2, with 20% of each layer held back as in 1.2. From Q1's
tables after the tree:

::

   Clock    Ends   Worst    TNS        < 0   < -25  < -50  < -100
   clk      30441  -71.62   -105239.5  3020  2007   808    0
   csr_clk  1059   +119.94  0.0        0     0      0      0

With the settings of 1.2, 1.1's function misses 625 ps after the tree by 71.6 ps on 3,020 endpoints,
and after global routing and its repair by 27.0 ps on 1,283. The same netlist with the layout priced
for timing (Q2) meets it everywhere after the tree, with 17.1 ps to spare, and after global routing
with 16.6 ps. The rest of this record reads Q1 for where the misses lie and Q2 for what the layout's
own levers recover.

The table script stops when an endpoint falls in no row of the stage map or in two. With the pattern
of the class means' ``present_9`` registers taken out of a copy of the map it failed, on the 1.2 layout
read at 625 ps:

::

   timing_study: unmapped endpoint g_lane[0].u_lane.u_class_mean.present_9[0]$_DFF_P_/D
   ...
   timing_study: FAIL: 4 endpoints fall in no row of the stage map and 0 in more than one

Pipeline at 625 ps
==================

Worst setup slack by pipeline stage, at placement and after the tree in Q1, and after the tree in Q2.
The cycle is that in which a stage's registers are loaded, as the RTL has them. The specification's
pipeline table groups the class statistics and the blend differently: in the RTL the class sums are
formed in cycles 5 and 6, the means in 7 to 9, the distances in 10 and the alpha operands in 11, and
the blend's mask-free part runs in cycles 15 and 16 beside the dividers. The delay lines of the centre
colour, centre confidence, rendered word, tag and valid have over 200 ps of slack in every cycle and
are left out.

=====  ===============  =====================================================  =============  ========  ======  ========
Cycle  Unit             Work                                                   Q1, placement  Q1, tree  Q1 < 0  Q2, tree
=====  ===============  =====================================================  =============  ========  ======  ========
1      input register   beat pair from both skid buffer heads                  +69.4          +51.1     0       +115.3
2      compare stage    confidence from the two depths, bias and shift         -12.4          -40.9     8       +36.3
3      SRAM writes      pair written, four older rows read, one address        -120.4         +39.3     0       +71.6
4      window copies    read rows through the row multiplexer into the window  -2.2           -10.7     5       +53.2
5      tap units        colour distance (sad) from the centre copy             -76.1          -68.2     416     +21.3
5      class sums       class flags, row sums in groups of three and two       -63.6          -66.1     539     +21.0
6      tap units        range index and range table lookup                     -59.8          -66.7     384     +23.3
6      class sums       counts and channel sums over all rows                  -68.2          -68.6     96      +17.1
7      tap units        spatial times range in two 8x4 halves                  -64.5          -69.9     409     +21.0
7      class means      reciprocal of each class count                         +97.0          +71.4     0       +90.2
8      tap units        halves added and rounded into the weight w             +66.8          +29.1     0       +55.1
8      class means      class sums times the reciprocal in three parts         -78.4          -71.6     314     +22.0
9      tap units        w times confidence                                     -62.6          -61.9     134     +24.2
9      weight sum       row sums of W                                          -59.4          -66.0     40      +28.1
9      class means      parts added into the class means                       -50.6          -66.0     27      +22.5
10     weight sum       W over the rows, row sums of WC                        -64.6          -67.7     59      +21.3
10     class means      distance of the centre colour from each mean           -70.1          -67.3     26      +24.7
11     weight sum       WC over the rows, W tested for 0                       -60.8          -68.8     13      +32.6
11     class means      alpha divisor, d_bg and the boundary test              -45.8          -62.2     3       +36.0
12     dividers         dividend scaling and quotient bit 8                    -47.3          -65.1     57      +20.7
13     dividers         radix-4 digit, quotient bits 7 and 6                   -51.4          -67.7     51      +20.7
14     dividers         radix-4 digit, quotient bits 5 and 4                   -53.4          -70.6     52      +31.3
15     dividers         radix-4 digit, quotient bits 3 and 2                   -52.9          -67.5     53      +25.1
15     blend            camera times rendered alpha, colours held              -47.9          -65.7     41      +29.6
16     dividers         radix-4 digit, quotient bits 1 and 0                   +53.3          +28.1     0       +87.6
16     blend            base and slope of the mask term                        -66.3          -64.7     45      +26.3
17     select           boundary test picks alpha or the rounded mask          +155.2         +127.3    0       +105.8
17     blend            base and slope held for the mask                       +461.1         +422.3    0       +427.9
18     blend            255 times base, slope times mask in two halves         -68.4          -66.3     155     +22.3
19     blend            terms added with half the divisor                      -12.5          -63.6     30      +27.2
20     blend            times the reciprocal of 65,025, saturated              -74.4          -60.2     48      +21.2
21     output register  output beat from the FIFO or the lanes                 +33.0          +39.6     0       +44.6
=====  ===============  =====================================================  =============  ========  ======  ========

The divider rows give the worse of the mask and alpha dividers, and the SRAM row the worst of the three
macro groups. The SRAM writes read -120.4 ps at placement because the write data of line-buffer row 2 runs
through four weak buffers of the placement's own (INVx1 and HB1xp67, slews up to 248 ps), which the
repair after the tree resizes. After the tree all three groups have at least 39 ps.

Placement, before any timing repair, shows the depth of each stage. Stages that have room to take logic
from a neighbour are the input register (cycle 1, +69 ps, beside the compare stage), the weight
rounding of the taps (cycle 8, +67 ps, beside the products of cycle 7), the reciprocal lookup of the
class means (cycle 7, +97 ps, beside the class sums of cycle 6), the last divider digit (cycle 16,
+53 ps), the select (cycle 17, +155 ps), the blend's holding stage (cycle 17, +461 ps, beside the
base and slope of cycle 16) and, less so, the blend's sum (cycle 19, -12 ps, between -68 and -74 ps).
Every other lane stage from cycle 5 to 20 misses at placement by 46 to 78 ps, so logic moved into one
of them moves the miss and does not remove it. After the tree Q1's
repair leaves every such stage between -56 and -72 ps, which shows where the repair ran out rather
than the depth of each stage.

Worst paths
===========

The reports of each group are in ``build/g1600/study_g1600/cts/paths/``; these are Q1 after the tree.

=========================================  ======  ===========================================================================
Group                                      Setup   Worst path
=========================================  ======  ===========================================================================
centre colour copies to the tap distances  -68.20  ``u_window.center_copies[96]`` to ``g_tap[20].u_tap.red_green_distance[7]``
window pixels to the tap distances         -67.77  ``u_window.pixel[2][1][8]`` to ``g_tap[7].u_tap.red_green_distance[8]``
W adder tree                               -66.45  ``u_weight_sum.row_weight[2][2]`` to ``weight_total[12]``
WC adder tree                              -68.81  ``u_weight_sum.row_weighted[2][0]`` to ``weighted_sum[16]``
class sums                                 -68.62  ``u_class_sum.left_sum[272]`` to ``class_sum[50]``
class means                                -71.62  ``u_class_mean.sum[32]`` to ``product_middle[58]``
mask divider                               -68.06  ``u_mask_divider.divisor_13[0]`` to ``remainder_14[14]``
alpha divider                              -70.57  ``u_alpha_divider.divisor_triple_13[0]`` to ``remainder_14[11]``
blend                                      -66.27  ``mask[9]`` to ``u_blend.g_channel[1].partial_low[21]``
=========================================  ======  ===========================================================================

The centre colour is copied once a tap row in the window, and in the worst path its copy drives two
loads and then an INVx4 with seven. The path from the centre copy is 17 cells deep, about as deep and
as slow as the path from a window pixel (-67.8 ps), so the miss at the taps is in the arithmetic of the
absolute differences, not in the fanout. The other groups show where fanout does cost time:

::

   class means, from sum[32]:
     28  15.86 101.26  68.11  484.65 ^ _108232_/Y (OR2x2_ASAP7_75t_L)
   alpha divider, quotient digit into the remainder select:
     12   6.77  46.29  42.29  803.33 ^ _151531_/Y (AO21x2_ASAP7_75t_L)
      6   4.72  49.80  36.20  839.53 ^ _151532_/Y (INVx1_ASAP7_75t_L)
      8   5.16  29.10  44.65  884.18 ^ _151674_/Y (AND2x2_ASAP7_75t_L)
   blend, from mask[9]:
     13   7.79  70.70  42.78  466.32 ^ _122422_/Y (INVx1_ASAP7_75t_L)

(fanout, capacitance in fF, slew, delay and arrival in ps). Every lane path starts with 75 to 92 ps of
clock to output in an SDFHx1 or SDFHx2 scan flop, about 13% of the period.

The SRAM read into the window, 218 ps clock to output in the typical view and 10% more by the SRAM
derate, is the worst path of cycle 4 (-10.7 ps from the high word of line-buffer row 3). The writes have
39 ps (high word), 50 ps (low word) and 75 ps (rendered buffer), with hold at FF of +14.7, +5.2 and
+5.8 ps. The crossings are not close: ``csr_clk`` to ``clk`` has +48.7 ps setup and +4.6 ps hold (into
the settings copy, with the 20 ps of crossing uncertainty), and ``clk`` to ``csr_clk`` +198.8 ps and
+42.8 ps. These figures rest on the typical-only SRAM views and are estimates.

Ports and clock gates
=====================

=================  ===  ========  =======  ========  ================
Interface          Dir  Q1 setup  Q1 hold  Q2 setup  Worst setup port
=================  ===  ========  =======  ========  ================
camera inputs      in   +21.52    +7.45    +33.74    cam_tvalid
cam_tready         out  +72.40    +63.72   +79.01    cam_tready
rendered inputs    in   -17.55    +4.97    +33.50    rnd_tvalid
rnd_tready         out  +8.81     +60.25   +36.01    rnd_tready
out_tready         in   -19.20    +14.69   +33.99    out_tready
output stream      out  +75.65    +31.09   +62.00    out_tvalid
AXI4-Lite inputs   in   +222.98   +5.75    +235.74   csr_wvalid
AXI4-Lite outputs  out  +119.94   +41.77   +284.45   csr_awready
rst_n              in   +33.84    +15.46   +91.98    rst_n
csr_rst_n          in   +296.31   +8.80    +276.58   csr_rst_n
scan_in            in   -16.73    +6.06    +42.60    scan_in[11]
scan_out           out  -46.68    +38.60   +30.73    scan_out[9]
=================  ===  ========  =======  ========  ================

Setup is at SS and hold at FF, after the tree; Q2's hold is +3.12 ps at worst, on the rendered inputs.
The budgets count from the mean clock arrival at the registers, 295.3 ps at SS in Q1. At 625 ps the
inside time of the rendered input falls from 333 to 249 ps after uncertainty. Its worst path in Q1 runs
from ``rnd_tvalid`` through six cells into the skid buffer's registered ``tready``, which is clocked 10
ps before the mean:

::

   355.00  651.23 ^ input external delay
    26.38  679.72 ^ port_buffer4231/Y (BUFx4_ASAP7_75t_L)
    38.07  717.80 ^ _126500_/Y (AND2x2_ASAP7_75t_L)
    ...
    32.21  884.26 ^ _151723_/Y (OA21x2_ASAP7_75t_L)
                 884.36   data arrival time
                 866.82   data required time
                 -17.55   slack (VIOLATED)

The ``out_tready`` path ends on the enable of a clock gate that synthesis added to 11 bits of the output
FIFO's write pointer (``clockgate$_64``, through the port buffer and four cells), and its worst setup is
-19.2 ps. Synthesis also gave ``out_tdata`` four gates and the read pointer two, all with enables that
``out_tready`` reaches. The ICG's setup of about 54 ps is over twice a flop's. The scan outputs miss in functional mode because the chains are stitched
before the pins are fixed, and chain 9 ends on ``u_class_mean.scale[35]`` of lane 1, far from its pin.

The RTL's own clock gates (one for each stage and lane, the compare stage, column feed, rendered hold
and the 23 output FIFO entries) take their enables from the stage valid registers on the free clock.
Their gating checks have at least +105.1 ps setup (FIFO entry 13) and +80.8 ps hold after the tree in
Q1, +234 ps at the compare stage's gate. After the tree their clock pins sit at 109 to 229 ps, against
278 to 329 ps (mean 295.3 ps) at the 14,755 ``clk`` scan flops, so the gates are clocked 66 to 186 ps
ahead of their registers and the early enables hold at 625 ps. Of the 104 gates that synthesis added,
the worst enable has -33.4 ps (``clockgate$_61``, enabled from the camera skid buffer's read pointer).

Output FIFO credit
==================

``rtl/output_fifo.sv`` takes credit for a visible beat while it is in the input register (cycle 1) and
counts it in ``credit_used`` from the next edge until the edge after its pop. With one beat a cycle and
a latency of L cycles, ``credit_used`` holds L - 1 beats in every cycle, and the core may take the next
beat only while ``credit_used < DEPTH - 1``. One beat a cycle therefore holds for L <= DEPTH - 1, so
``DEPTH`` 24 keeps the full rate up to a latency of 23 cycles, and a latency of 24 cycles needs
``DEPTH`` 25, one more entry of 50 bits and its clock gate.

The same relation was run at today's latency of 21 on scratch copies of the sources, with ``DEPTH``
lowered in ``rtl/output_fifo.sv`` and the workload run of ``tb/run_bench.sh``: at ``DEPTH`` 22 the run
passed with a throughput of 1.000, and at ``DEPTH`` 21 it failed with
``input beat 282 of the workload stripe accepted 2 and 2 cycles after the one before, expected 1``.
No committed file holds those copies.

Trial of the layout's prices
============================

Q1's layout prices are those of 1.2, which spend setup slack beyond the target on power and price 1%
of power at 30% of area. The tool's own help says of the first that a clock near its reach may be
missed by it. Q2 changes only these layout settings (``G1600_TRIAL_PRICES`` in ``tools/tools.mk``):
spare slack is not spent, power is not priced against area, timed placement and repair may copy late
registers, and the repairs run at high effort. The four went in together, so their separate shares are
not known from this run (section The four price changes apart). The netlist is Q1's, byte for byte.

At placement, before timing repair, Q2 reads -11.5 ps against Q1's -120.4 ps, and after the tree it
meets every endpoint with +17.1 ps and hold at FF with +3.12 ps, with 12.3% SLVT (the limit is 32%)
and 2,772 more cells. No pipeline stage, port interface, gate or crossing misses. After global routing
its repair starts from -28.5 ps on 10 endpoints and ends at +16.6 ps with no overflow. Both runs repeat
exactly: a second ``make`` of each gave the same database after the tree, by checksum, and so did
``make g1600-cts`` on a clean clone of commit ec4c841 for Q1.

Standard-cell power after the tree, from the workload run at 625 ps on each netlist with placement
parasitics (``make g1600-stage-power``, the power check of 1.2 on the stage's netlist, at TT):

===  ========  ========  ==========  ========
Run  Busy, mW  Idle, mW  Idle share  SRAM, mW
===  ========  ========  ==========  ========
Q1   56.50     4.73      8.37%       57.63
Q2   58.10     4.78      8.23%       57.63
===  ========  ========  ==========  ========

The same check on L1's layout after the tree, at 709 ps (``make lp-stage-power``), read 48.94 mW busy
and 3.97 mW idle, against the 48.73 mW of L1's sign-off run and the 3.94 mW idle of its own check on the
final layout, so at that stage the estimate came within 0.3 mW of the routed figures. At 1.1's energy
a cycle, 1.1's 55.10 mW becomes 62.5 mW at 625 ps, and the review's idle cap for the speed grade is
5.60 mW. Both runs lie under both, and Q2's prices cost 1.6 mW busy (2.8%) and 0.05 mW idle against Q1.
The SRAM figure rests on the typical-only views and is an estimate.

After the tree, timing is not the routed figure either. In L1 the flow's summary after the tree read
-48.8 ps at 709 ps (``4_cts_summary.rpt``), and sign-off read +15.4 ps after global-route repair,
routing and the ECO stage.

The four price changes apart
============================

Runs A1 to A4 (``make g1600-apart``) each put one of Q2's four price changes back at its value of 1.2
on Q2's netlist, through the clock tree, with the same tables and the same power estimate after the
tree. Setup and hold are the flow's figures after the tree (``4_cts_summary.rpt`` and the study's
hold table), and A2 missed 625 ps on 3,413 endpoints, with -534 ps TNS, so its power estimate was not
taken.

===  ===========================  ===========  ==========  =====  ======  ========  ========
Run  Back at 1.2's value          Setup at SS  Hold at FF  SLVT   Cells   Busy, mW  Idle, mW
===  ===========================  ===========  ==========  =====  ======  ========  ========
Q2   none                         +17.1 ps     +3.12 ps    12.3%  91,512  58.10     4.78
A1   slack spent on power         +16.6 ps     +4.28 ps    18.3%  88,751  57.74     4.80
A2   power priced at 30% of area  -26.7 ps     +3.52 ps    7.3%   90,008  not run   not run
A3   no register copies           +17.1 ps     +3.12 ps    12.3%  91,512  58.10     4.78
A4   normal effort                +15.8 ps     +4.18 ps    18.5%  88,557  57.88     4.85
===  ===========================  ===========  ==========  =====  ======  ========  ========

Allowing register copies changed nothing: A3's database after the tree equals Q2's in every figure
above, so the repairs made no copy in Q2. Spending spare slack on power (A1) and normal effort (A4)
each cost 0.5 and 1.3 ps after the tree and saved 0.36 and 0.22 mW of busy power, with more SLVT cells,
well under the limit of 32%. The power price (A2) is the one change that 625 ps needs. Release 1.3
therefore keeps every price of 1.2 except the power price: spare slack spent on power, normal effort,
no register copies, a fanout limit of 100 and port buffers kept (``G1600_PRICES`` in
``tools/tools.mk``). Its own runs are in the record *Release 1.3: the 1.6 GHz speed grade*.

From commit 8b5155d on, ``make g1600-cts`` and the other ``g1600`` layout targets build release 1.3 with
its own settings (chains stitched after placement, port cells fixed at their pins). Runs Q1 and Q2 were
made by the targets of commit b450cc0, and A1 to A4 by those of commit b604c10, with the settings of
the study.

Plan for 1.3
============

The plan keeps the function, pins, supplies and outline of 1.1, and takes the layout's levers before
the RTL's.

#. Layout prices for timing, as in Q2. They met 625 ps after the tree and after global routing on the
   unchanged RTL, for 1.6 mW more busy power in the estimate above. Hold at FF is then the smallest
   margin (+3.12 ps after the tree), so 1.3 keeps 1.2's hold margin and correlation check.

#. Balance within today's 21 cycles, where placement shows room beside a deep stage: the depth
   difference from cycle 2 into cycle 1 (input register +69 ps, compare -12 ps); the partial-product
   addition of spatial times range from cycle 7 into cycle 8 (-65 and +67 ps); the final addition of
   the class sums from cycle 6 into cycle 7 beside the reciprocal lookup (-68 and +97 ps); the base
   and slope's last addition from cycle 16 into the holding stage of cycle 17 (-66 and +461 ps); and
   the first adder level of the multiply by the reciprocal of 65,025, a sum of shifted copies of
   N, from cycle 20 into the sum of cycle 19 (-74 and -12 ps). These move registers and add few.

#. Duplicate what the worst paths show loaded: the class-mean sum and reciprocal registers once more
   (an OR2 drives 28 loads in 68 ps), about 228 flops in both lanes; the blend's mask once for each
   product half, where the select already gives one copy a channel (an INVx1 drives 13 loads at 70 ps
   slew), 48 flops; and, inside the divider stage, the selection of the quotient digit for each half
   of the remainder select (fanouts of 12, 6 and 8 in one path), which adds logic and no flop. The
   centre colour copies need no more copies, since the taps' miss is in their arithmetic.

#. Add stages only where no neighbour has room, and only as far as the routed trial of 1.3 shows a
   miss, up to the three cycles of reserve. In order: the front of the lanes (cycles 5 and 6), with the
   absolute differences of the taps registered apart from their sum and the class sums' row totals
   registered apart from their total, which needs the same cycle in the tap and the class paths; the
   class means and the W and WC trees (cycles 8 to 11), with the reciprocal multiply over two stages
   and the trees over three, again in both paths; and the blend after the select (cycles 18 to 20),
   with the mask products and the 65,025 reciprocal multiply over four stages. The dividers' radix-4
   digits are uniformly deep, so a stage there shortens none of them. One, two or three stages give a
   latency of 22, 23 or 24 cycles; ``DEPTH`` 24 serves up to 23 and 24 needs ``DEPTH`` 25. Each
   stage moves the first output beat a cycle later, which the bench define of the output cycle states.

#. Port paths, which added stages do not shorten:

   * Clock the port registers within the 30 ps window by what their paths need: the skid buffers'
     registered ``tready``, count and pointers, fed by ``cam_tvalid`` and ``rnd_tvalid`` through up to
     six cells, up to 30 ps after the mean, and the data entries, whose input paths are one or two
     cells, at the mean. A register clocked d ps later at SS is clocked about d/2 ps later at FF, where
     the inputs' hold had +5.0 (rendered) and +7.5 ps (camera) in Q1.
   * Pad FF hold only on the short data paths. A delay cell's delay at SS is about twice that at FF
     (the BUFx8 at the root: 45.7 ps at SS, 21.5 ps at FF), so each ps of hold padding at FF costs
     about 2 ps of the SS setup window, which the ``tvalid`` paths cannot give.
   * Take ``out_tready`` off the enables of synthesis clock gates, by leaving the output FIFO's
     pointers and output register out of the gating as the skid buffers are. A flop's setup (about 23
     ps) then replaces the ICG's (about 54 ps), and ``out_tready`` drives the output register's load,
     the two pointers, the stored count and the credit through a buffer for each group, not one tree
     through four cells.
   * End each scan chain on a flop near its ``scan_out`` pin, or stitch after the pins are fixed, since
     the functional-mode scan outputs carry the 320 ps budget.

#. Registers and utilization. The balancing moves add few flops, and the copies about 280. One added
   stage at the front of the lanes holds about 1,400 flops in both lanes (the taps' distances, the class
   sums' partial totals and a cycle of every delay line), one at the class means and trees about 1,000,
   and one in the blend about 300, with 51 for the FIFO entry at a latency of 24. All three come to
   about 2,750 flops on today's 15,237, about 990 um2 of SDFHx1 at 0.36 um2 each, which takes the
   utilization after the tree from 66.9% (Q2) to about 70% of the fixed 31,886 um2 core, before hold
   buffers and routing repair. At about 1.5 uW a flop clocked every busy cycle, they would add about 4
   mW of busy power; every added stage is clock-gated by its valid bit, so idle power rises little.

What was not run
================

* No layout of this study went through detailed routing or extraction, and no sign-off check was run
  on it. The FF hold figures after the tree carry placement parasitics only, and the study's tables
  were not made after global routing.
* The four price changes were tried apart after the tree only, and not through routing.
* The power figures are estimates at the clock-tree stage, on a netlist without hold padding after
  routing, with placement parasitics, and with SRAM power from typical-only views.
* The register counts and areas of the plan are estimates from the RTL's widths, not from a synthesis
  of a changed RTL.
* The FIFO relation was run only at latency 21, by lowering ``DEPTH`` in scratch copies.
