=================================
Global routing and the power grid
=================================

Run R2 ended global routing with one gcell edge one track over capacity, and only after the reserve
for the detailed router had been lowered from the stock 25% to 20% and the router given 100 congestion
iterations. With the stock settings (run R1) five edges overflowed. The edges lay on M2, M4 and M6 in
the band between the macro rows and just east of it, where the window copies fan out to the lanes.

::

   R2, congestion report and summary
   bbox = (119.1300, 55.2900) - (119.7000, 55.8600)   capacity:24 usage:22 congestion:1
   Tightest area (134.5, 54.7) (136.8, 57.0) um: 103% of what detailed routing can fill
   M6   Resource 495094   Demand 145146   Usage 29.32%   Max H / Total 1 / 1

Cause
=====

The three candidates were read on R2 (run again from its commit, same DEF checksum):

* The power grid. ``scripts/power_tracks.tcl`` counts the tracks that the supply shapes take. R2's grid
  took 521 of the 2,278 M6 tracks (22.9%), 399 of 3,417 on M7 and 477 of 4,556 on M5, for a static drop
  of 1.06% against a limit of 3%.
* The mouths of the macro pin channels. Every overflowing edge of R1 and R2 lay 10 to 35 um east of
  the macro rows (they end at x = 100 and 109 um), none at a channel mouth, which soft blockages keep
  clear.
* Cell density next to the macro corners. Placed density in 7.5 um bins ran at 55 to 70% over the band
  and beside the corners, with no bin above 78%.

The cause was therefore the grid's share of M6, in the band that carries every horizontal route from
the window copies to the lanes.

Grid from the drop budget
=========================

The block's own static drop may take half of the specification's 3%, that is 1.5% (10.5 mV at the
sign-off corner's 0.7 V), so that the chip's grid from its bumps to the block's M9 pins has the other
1.5%. The grid was rebuilt to that budget, with no straps on M6 and M7, which are signal layers:

* M5 straps (0.312 um, a pair every 5.4 um) join the M1 and M2 rails, and reach the M8 mesh through via
  stacks. The rails join them through two columns of cuts, so that the wide straps cut no more M3 and
  M4 tracks than narrow ones.
* M8 straps are narrow (0.16 um, two rows of cuts) and every 5.7 um, ten rows of global-routing cells,
  with each strap inside one row of cells. M9, which carries the supply pins, has a pair every 10.8 um.
* The SRAMs get M5 straps of their own, a pair every 2.7 um, so that each narrow macro meets three of
  each net.

=====  ==========  =====================  =====================
Layer  Direction   Tracks taken, R2       Tracks taken, final
=====  ==========  =====================  =====================
M2     horizontal  394 (rails)            389 (rails)
M5     vertical    477                    701 (15.4%)
M6     horizontal  521 (22.9%)            17, and 110 cut by via stacks
M7     vertical    399 (11.7%)            15, and 509 cut by via stacks
M8     horizontal  304                    121
M9     vertical    431                    811
=====  ==========  =====================  =====================

"Tracks taken" is the area that supply shapes cover, counted as tracks; a track that a via stack cuts
is still open between stacks. M7's cut tracks lie mostly over the macros, where the SRAM straps meet
the mesh.

Trials
======

All runs are ``make gds`` from the frozen RTL at 6 threads, with the stock 25% reserve and 30 congestion
iterations, and drop figures from the flow's own analysis (vectorless, SS, the worse of VDD and VSS),
which reads about twice the sign-off figure.

===  =======================================================  ========  ========  ===========
Run  Grid and placement                                       Overflow  Tightest  Drop (flow)
===  =======================================================  ========  ========  ===========
R2   M5, M6 pairs every 2.7 um, M7, M8, M9 (20% reserve)      1         103%      2.35%
C1   M5 every 5.4 um, stacks to M8 1.6 um wide every 21.6 um  1         98%       12.3%
C4   M8 0.32 um every 5.4 um, M9 every 10.8 um                7         93%       2.91%
C5   C4 with the M8 straps inside one gcell row               9         90%       3.09%
C6   M5 0.312 um pairs every 10.8 um                          5 (M3)    93%       3.24%
C7   M5 0.216 um, M8 0.16 um, two-column rail vias            0         92%       2.70%
F1   C7, port buffers at their pins (C8), ECO                 0         90%       2.45%
F2   F1 with three-column stacks and SRAM straps (final)      0         89%       2.45%
===  =======================================================  ========  ========  ===========

C1 fed each M5 strap from 21.6 um away and left the narrow SRAMs on one strap of each net. In C4 and C5
every overflowing edge sat on a via stack: a stack cuts about five of the nine M6 tracks of its gcell
row, and the router ran one wire more through such a hole while the other layers of the edge had room.
Narrower M8 straps with two rows of cuts (C7) halved the M6 tracks that the stacks cut, and overflow
fell to zero. The whole sign-off run of F1 then failed DRC on 867 M7 pads 0.192 um wide, six times the
minimum width, which rule M7.W.3 forbids; F2 spaces the cut columns 0.096 um apart so that the pads are
0.224 um, seven times the minimum. F1's sign-off drop of 1.56% came from the narrow SRAMs (10.9 mV on
VSS), which led to their own straps in F2.

Result
======

Run F2 ends global routing with no overflow at the stock reserve and iterations, and the
``flow_overflow`` row has left ``signoff/pending``. At the former overflow edges the guides of F2 carry
fewer wires on every horizontal layer (``scripts/edge_usage.py``, segments that cross the gcell's left
or right side):

==================================  ============  ============
Gcell (um), side                    R2 M2/M4/M6   F2 M2/M4/M6
==================================  ============  ============
(119.13, 55.29), right              7 / 7 / 7     2 / 6 / 4
(134.52, 54.72), right              6 / 8 / 7     5 / 5 / 4
==================================  ============  ============

::

   F2, global routing summary
   M6   Resource 611352   Demand 186316   Usage 30.48%   Max H / Total 0 / 0
   Total                                 Usage 23.19%   0 / 0 / 0
   Tightest area (117.4, 54.7) (119.7, 57.0) um: 89% of what detailed routing can fill

The sign-off drop of F2 is in ``signoff.rst``.
