================================
Clock tree, SRAM clocks and hold
================================

The first run to GDS (T2) built both trees with the stock settings. ``csr_clk`` reached its registers
118 to 145 ps before ``clk``, every settings and status path between the two clocks missed hold, and
about 6,800 hold buffers followed. Three changes brought R2 to 4,633 hold buffers: BUFx2 stages at the
root of ``csr_clk`` until its mean arrival met ``clk``'s, an own BUFx4 for each SRAM clock pin fed from
the register tree, and scan chains regrouped by clock leaf after the tree.

Hold buffers by path class
==========================

``scripts/hold_buffers.tcl`` classes every chain of hold buffers by the shortest path into its loads:
SRAM inputs (50 ps hold check, 10% more by derate), scan inputs, crossings between ``clk`` and
``csr_clk`` (28 ps hold uncertainty), paths from input ports, and the rest, functional paths inside
one clock. R2 was run again from its commit for this count (same DEF checksum).

=====================  ========  ==================  ==============  ========
Class                  R2        F2, after the tree  F2, ECO adds    F2 total
=====================  ========  ==================  ==============  ========
SRAM inputs            375       4                   5               9
Scan inputs            1,144     1,200               1,784           2,984
Crossings              1,064     407                 12              419
Input ports            603       134                 51              185
Functional             1,447     3,040               890             3,930
Total                  4,633     4,785               2,742           7,527
Area (um2)             378       296                 160             456
=====================  ========  ==================  ==============  ========

The causes of the classes that fell:

* SRAM inputs. Each SRAM clock pin is now tapped from the tree where it is clocked about 30 ps before
  the registers' mean (``flow/cts_finish.tcl``). The lead comes off the 55 ps hold check of every macro
  input, and the macro paths keep at least 115 ps of setup slack at SS in run F2 (140 ps into the
  macros, 115 ps from their read data to the window registers).
* Crossings. The tree step balances ``csr_clk`` on estimated wires, which put ``clk`` about 20 ps later
  than routing does, so after routing ``csr_clk`` came out late. The ECO stage measures the two on the
  extracted wires and swaps root delay buffers of ``csr_clk`` to SLVT, each about 3 ps, until it lies
  within 8 ps after the settings copy. In F2 four swaps took it from +20.8 to +7.1 ps at SS. The
  remaining crossing buffers carry the 28 ps of hold uncertainty that the constraints give every
  crossing.
* Input ports. Every input's first cell now sits at its pin (``flow/port_buffers.tcl``), so the port
  wire no longer lies between the pin and the first cell (``views.rst``).

The counts rose in two classes, for reasons that were read and kept:

* Hold repair may now use the HB delay cells, which the platform bars together with weak cells of
  their name. The repair prefers the smallest, HB1, and chains more of them where one BUFx2 did
  before, so the count rose while the area of hold cells after the tree fell from 378 to 296 um2.
* The ECO stage repairs hold to 14 ps at FF, where the flow aims at 10. Most of the 601 endpoints
  under 14 ps were scan inputs fed straight from the previous flop on the same leaf, which have 10 to
  14 ps by themselves (``eco.rst``). Raising the flow's margin instead would buffer the same paths
  before routing.

Two trials were dropped. A tree with ``-max_skew 10`` (run C2) raised the insertion delay to 275 to
291 ps, left more hold buffers (5,261 against 5,085 in C1) and ended hold at +0.4 ps. Joining each
chain's leaf groups in order of clock arrival (run C3) halved the scan buffers (596), but the chains
then ran between distant leaves, the wire length rose by 9% and global routing overflowed on 9 edges.

Balance and skew
================

The plan asks for the two trees' insertion delays within about 20 ps, because every table value
crosses from ``csr_clk`` to ``clk``. ``scripts/clock_report.py`` holds the difference of the two trees'
mean insertion delays at the registers that cross between them to 20 ps, prints the pair range beside
it, and holds the registers on port paths to 30 ps of their clock's mean.

==================================  ==================  ==================
Figure after routing                R2                  F2
==================================  ==================  ==================
Insertion delay difference, SS      +6.0 ps             +7.4 ps
Insertion delay difference, FF      +1.1 ps             +6.3 ps
Crossing register pairs, SS         -15.3 to +21.9 ps   -16.7 to +15.1 ps
Port-register skew (sign-off)       27.9 ps             19.6 ps
Hold, FF / SS (sign-off)            +5.75 / +11.6 ps    +14.0 / +33.0 ps
Setup, SS (sign-off)                +22.9 ps            +27.7 ps
==================================  ==================  ==================

The port-register skew fell because the input ports' first cells now sit at the pins, which took their
hold buffers off the port nets and the skid-buffer registers' arrivals closer to the tree's mean. The
report still fails on a bad input: with 40 ps of source latency on ``csr_clk`` it read +46.0 ps and
failed, and a planted late clock pin on a camera register fails it in the sign-off run's faults check
(``faults.rst``).
