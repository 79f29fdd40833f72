=========
ECO stage
=========

The flow's last stage (``make eco``, ``flow/eco.tcl``) works on the routed database of the base flow and
writes the variant ``eco``, whose final database, DEF, GDS, netlist and SPEF are the block's final
layout. It times each corner with its own extraction (one SPEF for the slow and one for the fast corner,
both from the kit's single set of rules), balances ``csr_clk`` against the settings copy, and repairs
setup to a margin of 10 ps and hold to a margin of 14 ps at both corners by sizing and buffering. The
hold margin leaves 10 ps at sign-off, which has read about 2 ps below the flow's own timing, and 2 ps
to spare. New and resized cells are legalized around the others, which stay locked, and only the nets
whose pins changed are routed again.

The area may grow by at most a twentieth of the free row area that the fillers hold. Growth beyond that
would have to push cells far from their nets, which the stage is not meant to do.

Run F2
======

::

   eco: csr_clk +20.8 ps from the settings copy at SS, 0 delay buffers on SLVT
   eco: csr_clk +7.1 ps from the settings copy at SS, 4 delay buffers on SLVT
   eco: before  slow  setup  +23.87 ps,    0 under 10 ps   hold  +24.21 ps,    0 under 14 ps
   eco: before  fast  setup +167.40 ps,    0 under 10 ps   hold   +9.65 ps,  601 under 14 ps
   eco: round 1, 2751 cells new or resized, 0 others moved, 5490 nets to route again
   eco: round 1, detailed routing ended with 0 violations
   eco: round 1 slow  setup  +23.70 ps,    0 under 10 ps   hold  +33.63 ps,    0 under 14 ps
   eco: round 1 fast  setup +167.43 ps,    0 under 10 ps   hold  +14.11 ps,    0 under 14 ps
   eco: 9 cells sized, 2742 buffers added
   eco: area grew by 159.9 um2 (0.77%), 34% of the cap of 466.7 um2

Of the 601 endpoints under the hold margin at FF, 90% were scan inputs fed straight from the previous
flop of their chain on the same clock leaf. Those paths have 10 to 14 ps of hold slack by themselves,
because a fast flop's clock-to-output (25 ps at FF) barely covers the 8 ps uncertainty, the 6 ps hold
time and the derates, so each got one HB1 delay cell. The four delay buffers at the root of ``csr_clk``
moved to SLVT, which changes no footprint and no wire (``clock_tree.rst``).

The stage's timing is an estimate. The whole sign-off run on F2 is the verdict (``signoff.rst``), and
``make equiv`` proves the ECO's netlist equal to the RTL, in CI as well.

The stage was also seen to stop on each of its own failures on scratch copies of the script: detailed
routing stopped early (9,470 violations), routing skipped (4,810 nets without a wire), a lowered area cap,
and an unreadable timing report. On its own output it prints "eco: nothing missed the margins" and
writes the database unchanged.
