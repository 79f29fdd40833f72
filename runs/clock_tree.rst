================================
Clock tree, SRAM clocks and hold
================================

The first run to GDS (T2) built both trees with the stock settings. ``csr_clk`` reached its registers
118 to 145 ps before ``clk``, and every settings and status path between the two clocks missed hold:
about 5,500 endpoints, with about 6,800 hold buffers inserted, most on scan paths.

Three changes followed, all in ``flow/cts_prepare.tcl`` and ``flow/cts_finish.tcl``:

* ``csr_clk`` gets BUFx2 stages at its root until its mean arrival matches ``clk`` (6 to 8 stages).
* Each SRAM clock pin is taken off the tree before it is built, and afterwards gets its own BUFx4 at the
  macro's inner edge, fed from the tree net whose arrival lands nearest the register mean. On the
  nearest leaf the north row had been about 100 ps late.
* Scan chains are regrouped by clock leaf after the tree (first and last flop kept), so that the shift
  paths no longer cross between distant leaves.

=========================================  ============  =============
Figure                                     Before (T2)   After (R2)
=========================================  ============  =============
csr_clk mean arrival against clk           -118 to -145  +12 (259 / 247 ps)
SRAM clock pins against the register mean  up to +100    -8 to +32
Hold buffers after the tree                about 6,800   2,872
=========================================  ============  =============

The clock report (``scripts/clock_report.py``) measures the routed design of each run; its figures are
in the README. The tree's own skew across gated and free branches, and useful skew, were not tried.

Balance at the crossing registers
=================================

The plan asks for the two trees' insertion delays within about 20 ps, because every table value
crosses from ``csr_clk`` to ``clk``. ``scripts/clock_report.py`` first held every crossing register
pair to 20 ps, which mixes the balance of the two trees with the skew of ``clk`` across its own
crossing registers. On run R2 that gave +21.9 ps at SS: the settings copy, behind its own clock gate,
spreads over 35.5 ps of ``clk`` arrival, while the ``csr_clk`` registers lie within 4.5 ps.

A trial centred ``csr_clk`` on the settings copy's arrivals at the tree step by resizing the last two
root delay buffers (one buffer moves it by about 17 ps). The estimate at the tree step put it 1.3 ps
from the centre, but after routing it landed later than in R2, so the trial was dropped.

==================================  ===============  ===============
Figure at SS after routing          R2               trial
==================================  ===============  ===============
Insertion delay difference          +6.0 ps          +17.7 ps
Crossing register pairs             -15.3 to +21.9   -26.7 to +14.9
Port-register skew (clk)            +27.6 ps         +28.1 ps
Setup and hold at finish            +17.3 / +8.0     +15.6 / +6.4
Global-route overflow               1                0
==================================  ===============  ===============

The report now holds the plan's figure, the difference between the two clocks' mean insertion delays
at the registers that cross between them (R2: +6.0 ps at SS, +1.1 ps at FF, limit 20 ps), and prints
the pair range beside it. It still fails on a bad input: with 40 ps of source latency added to
``csr_clk`` it reads +46.0 ps and fails. The pair range is covered by sign-off timing, which carries
20 ps more uncertainty on every path between the two clocks and passes (``signoff.rst``).
