================================
Placed timing at the slow corner
================================

Run T1 placed the first full-size netlist with scan flip-flops, clock gates, 5% derates and 21 ps of
setup uncertainty, on the planned floorplan, with ideal clocks.

::

   WNS -20.3 ps  TNS -386 ps  81,737 cells  SLVT 18.1%
   Startpoint: g_lane[1].u_lane.u_window.pixel[2][2][16]
   Endpoint:   g_lane[1].u_lane.g_tap[11].u_tap.color_distance[8]
   data arrival 676 ps (8 adder levels)

The difference stage (cycle 5) summed three absolute differences in one cycle, after the window
register with its fanout to 25 taps. Synthesis of the lane alone, one stage at a time at 500 ps, put
the same stage and the range lookup (cycle 6) at the bottom. The lane was changed so that cycle 5
forms the three absolute differences per tap and the class sums in column groups, and cycle 6
finishes the sum with the range lookup; the window also holds five extra copies of the centre colour to
split its fanout. No stage was added, and the latency stays 21 cycles.

After the change the lane alone met 560 ps by the synthesis estimate, with about 149 ps of estimated
slack against 709 ps.

=========  ================================  =========  ========
Run        Worst path at placement           WNS (ps)   TNS (ps)
=========  ================================  =========  ========
T1         difference sum, cycle 5           -20.3      -386
T5         class sum, cycle 6                -33.3      -198
R2         tap weight product, cycle 7       -26.3      -121
=========  ================================  =========  ========

Run R2's worst placed path runs from ``g_lane[0].u_lane.g_tap[17].u_tap.range_value[4]`` to
``product_high[10]`` (677 ps of arrival). Every run is within the 35 ps (5% of the period) that the
plan allows at placement, and the repair after the clock tree closes setup (R2: +17.3 ps at the end of
the flow). The SLVT share in the routed design of R2 is measured by ``scripts/check_vt_share.py``.

Not checked here: sign-off timing with its own extraction on this layout, which belongs to the
whole sign-off run.
