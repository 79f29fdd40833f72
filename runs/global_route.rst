==============
Global routing
==============

Run T5 ended global routing with 16 gcell edges over the adjusted capacity, on M2, M4 and M6, just
inside the macro rows and in the band between them (for example at x = 118.6 um, y = 99.2 um). The
detailed router still finished with no violation.

::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total
   Total   3853482    1032687  26.80%      3 / 0 / 16

The stock reserve of 25% of each layer's tracks for the detailed router was lowered to 20%, and the
router was given 100 congestion iterations in place of 30.

=====  =====================  ========  ===================  ============
Run    Reserve, iterations    Overflow  Setup at finish      Hold
=====  =====================  ========  ===================  ============
R1     25%, 30                5         +21.6 ps             +7.9 ps
R2     20%, 100               1         +17.3 ps             +8.0 ps
trial  15%, 100               1         not kept             -0.15 ps
=====  =====================  ========  ===================  ============

The last edge stays one track over the adjusted capacity with free physical tracks (GRT-9010), and
the detailed router ends with no violation. A reserve of 15% did not remove it and lost hold at the
end of the flow, so 20% stays, and the edge is listed as ``flow_overflow`` in ``signoff/pending``.
Placement padding or density near that edge was not tried.
