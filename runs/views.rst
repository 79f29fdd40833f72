==============
Hand-off views
==============

The views in ``views/`` were made by ``make handoff`` from the final layout of run F2 (the ECO stage's
``6_final.odb``, DEF and GDS), and ``make views-check`` passed on them. The first version of the check
ran on the routed database of run R2, and its input misses led to a layout change (see Long input
wires).

Steps
=====

Each tool session ran on 4 threads. A whole ``make handoff`` took about 45 s of wall time, and
``make views-check`` about 40 s.

==================================  ==========  ===========================================
Step                                Wall time   Writes
==================================  ==========  ===========================================
Abstract and pin cut-outs           0.7 s       ``occlusion_blender.lef``
Extraction, each corner             2.9-3.1 s   ``occlusion_blender_{ss,tt,ff}.spef``
Timing model, each corner           5.3-6.3 s   ``occlusion_blender_{ss,tt,ff}.lib``
Port delays, each mode at SS, FF    2.4-3.8 s   ``occlusion_blender_{func,shift}.sdc``
Netlists                            0.6 s       ``occlusion_blender.v``, ``_physical.v``
GDS copy and manifest               under 1 s   ``occlusion_blender.gds``, ``manifest.txt``
==================================  ==========  ===========================================

The three SPEF files are equal, because ASAP7 has one set of extraction rules. A second
``make handoff`` into another folder gave the same sha256 for every file.

Agreement
=========

Worst disagreement of each check, in ps, as view less block. The models are compared with flat
timing of the block with a ramp at each input pin and no driver at the clock pins, as they were
written. The context check times the macro from its LEF and Liberty in an empty top, with the
drivers, loads and delays of the hand-off SDC, against flat timing with the block's own constraints
less the clock drivers, and without the block's clock reconvergence credit.

=====================================  ========  ========  ========  ======  =======
Check (run F2)                         SS        TT        FF        Limit   Result
=====================================  ========  ========  ========  ======  =======
Setup arcs, 0 ps ramp                  +0.10     -0.10     -0.09     1.0     pass
Hold arcs, 0 ps ramp                   -0.09     -0.10     -0.06     1.0     pass
Hold arcs, 20 ps ramp                  +0.09     +0.10     -0.06     1.0     pass
Setup arcs, 20 ps ramp                 -0.14     -0.15     -0.15     none    recorded
Clock to output, late                  +0.78     +0.50     +0.41     1.0     pass
Clock to output, early                 -0.40     -0.28     -0.21     1.0     pass
Clock insertion, min and max           0.00      0.00      0.00      1.0     pass
SDC delays against the budgets         0.00      n/a       0.00      0.01    pass
Context, input setup                   -0.20     n/a       -0.10     1.5     pass
Context, input hold                    +0.20     n/a       +0.09     1.5     pass
Context, output setup                  -0.76     n/a       -0.48     1.5     pass
Context, output hold                   -0.39     n/a       -0.18     1.5     pass
=====================================  ========  ========  ========  ======  =======

The abstract matched the die (225.18 by 150.12 um), the 385 RTL ports, the pin shapes of the DEF,
the edges of *Occlusion Blender Interface*, section Ports, and the layers of *Occlusion Blender
Specification*, section Floorplan (signals on M4 and M5, supplies on M9). Every layer from M1 to M9
is obstructed except within two pitches of a pin.

Long input wires
================

On R2 the context check missed on 29 inputs at SS and 28 at FF: 14 bits of ``rnd_tdata``, 7 of
``scan_in``, 3 of ``cam_tdata`` and the ``tvalid``, ``tlast`` and ``tuser`` of both input streams.
Each of these pins had 4 to 23 ps of wire before its first cell, and up to 26 fF of load behind the
pin, which the top's driver sees as one lumped load. The top then timed those ports up to 7.8 ps
pessimistic in setup and 7.0 ps optimistic in hold.

::

   R2: context ss: input setup  516  -7.80  1.50  MISS  rnd_tdata[0] fall (146.2 top, 154.0 block, 21.7 ps port wire)
   R2: context ss: input hold   516  +7.00  1.50  MISS  rnd_tdata[3] fall (67.9 top, 60.9 block, 20.3 ps port wire)

The placer had pulled the port buffers towards their loads, and timing repair had replaced some of them
by inverters further in. Since F1 the flow (``flow/port_buffers.tcl``, after global placement) puts every
input's first buffer or inverter at its pin, inserts one where a port drove several loads, moves each
output's own buffer to its pin, and keeps those cells and the port nets from later repair. In F2 no
input has more than 0.3 ps of wire before its first cell, and the worst disagreement is 0.2 ps.

A first version put the ``BUFx4_ASAP7_75t_L`` driver on the clock ports in both the top and the
block. Outputs then differed by up to 2.6 ps, because the ``clk`` pin has about 75 um of wire to the
root buffer of its tree. The top's tree drives the clock pins, so both sides now leave that driver out,
and outputs agree within 0.5 ps.

Reconvergence
=============

The block's own timing credits up to 32.8 ps of clock reconvergence pessimism on output paths at SS
and 14.7 ps at FF (run F2), between the launching register and the reference register of the budget. The
models cannot carry that credit, so the top reads that much less slack on those outputs. Inputs carry
no credit in either.

Failures seen
=============

Each part of the check was seen to fail on a planted bad input, made in a scratch folder and not
kept.

================================================  ====================================================
Planted input                                     Result
================================================  ====================================================
``out_tvalid`` moved to the west edge in the LEF  ``out_tvalid on the west of the die, not the east
                                                  edge``, and its shape differs from the DEF
Hold table of ``cam_tdata[0]`` 5 ps larger at SS  ``model ss: hold, 0 ps ramp: +4.99 ps``
Clock to output of ``out_tvalid`` 5 ps larger     ``model ss: clock to output, late: +5.17 ps``, and
                                                  ``context ss: output setup`` -5.40 ps
Camera ``-max`` input delay 5 ps smaller          ``sdc func: delays and budgets: -5.00 ps``
================================================  ====================================================

Releases 1.1 to 1.3
===================

``make eco1-handoff``, ``make lp-handoff`` and ``make g1600-handoff`` build the same views of 1.1, 1.2
and 1.3 from their final layouts (runs E1, L1 and S4), and ``make eco1-views``, ``make lp-views`` and
``make g1600-views`` copy the LEF, the models and the SDCs into ``views/eco1/``, ``views/lp/`` and
``views/g1600/``. The sign-off run of each configuration holds the committed views equal to the built
ones, and the ``views-check`` target of each release checks them against its layout and the block's
own timing. ``make lp-dropin-check`` and ``make g1600-dropin-check`` hold the abstracts of 1.2 and 1.3
equal to that of 1.1 in outline and in every pin, supplies included. The models of 1.2 and 1.3 differ
from those of 1.1, because the block is implemented anew.

Unchecked
=========

The GDS is copied as it is and not compared with the abstract. The netlists are written from the
database and not checked further. The one without physical-only cells equals the flow's
``6_final.v``. The context check runs at SS and FF only, and the models are written for the
functional mode only. The abstract carries no antenna figures.
