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
