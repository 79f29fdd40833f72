=============================
Occlusion Blender Integration
=============================

The occlusion blender is delivered as the flat ASAP7 hard macro ``occlusion_blender``. It holds two
pixel lanes and 13 SRAM macros, runs on the core clock ``clk`` at 709 ps and on the register clock
``csr_clk`` at 1,418 ps, and is timed in two modes, func for operation and shift for scan. You place
it as a block from its LEF, time the top around it from its Liberty models and hand-off constraints,
and feed it two clocks, two resets and one supply pair. What the block computes and what its ports
and registers do are described in *Occlusion Blender Specification* and *Occlusion Blender
Interface*.

Every figure below names the run it comes from. Run F2 is the final layout of release 1.0, written
by the flow's ECO stage, and the views in ``views/`` were made from it. Sign-off figures come from the
whole sign-off run on F2. Figures that rest on the SRAMs' timing and power views, which exist at the
typical corner only, are marked as estimates.

Release 1.1 adds ECO 1, which makes a camera depth of 65,535 invalid (*Occlusion Blender
Specification*, section Confidence). Its layout, run E1, is F2 with 44 more cells and 76 rerouted
nets, and its views are in ``views/eco1/``. For release 1.1, read those views in place of the ones in
``views/``. The outline, pins, supply straps, clock tree, constraints and every figure below are the
same in E1 as in F2, except that the models' tables of the stream data inputs and the scan ports
move by up to 0.84 ps and the cell area grows by 3.94 um2 (*ECO 1*, in ``runs/eco1.rst``).

Release 1.2 has the function of release 1.1, implemented again from synthesis for lower power. Its
layout is run L1 and its views are in ``views/lp/``. For release 1.2, read those views in place of the
others. The abstract is the drop-in of 1.1: the same outline, the same signal pins at the same places,
layers and sizes, and the same supply straps, which ``make lp-dropin-check`` compares pin by pin. The
outline, pin, reset and supply sections below hold for 1.2 as they stand. The figures of the clock and
timing sections are those of 1.0, and the table below gives what moves in 1.2.

What changes for the chip is timing and power. The Liberty models of 1.2 come from a new layout, so
every arc moves, and the top must be timed again with them. At a load of 4 fF the largest changes
against 1.1 are these (``scripts/views/compare_models.py``):

=================================  ==========================  ==========================
Arc                                SS                          FF
=================================  ==========================  ==========================
Clock tree path, ``clk``           178.6 to 272.6 ps           102.3 to 158.1 ps
                                   (1.1: 167.6 to 266.0)       (1.1: 96.1 to 163.4)
Clock tree path, ``csr_clk``       250.0 to 282.4 ps           141.4 to 159.4 ps
                                   (1.1: 238.4 to 252.1)       (1.1: 139.6 to 148.1)
Setup of an input                  -116.9 ps (``cam_tdata``)   -58.7 ps (``csr_arvalid``)
Hold of an input                   +98.1 ps (``rnd_tdata``)    +48.5 ps (``rnd_tdata``)
Clock to output                    +175.9 ps (``scan_out``)    +92.2 ps (``scan_out``)
Minimum period, ``csr_clk``        -138.3 ps                   -74.2 ps
Cell area                          20,749.76 to 20,377.56 um2  (every corner)
=================================  ==========================  ==========================

The clock tree path values are at a clock slew of 20 ps. The large clock-to-output change is on the
scan outputs, whose last chain flops lie further from the pins in 1.2; in functional mode they still
meet their 320 ps budget, and in shift they have 10 ns. Standard-cell power at the sustained workload
falls from 55.10 mW to 48.73 mW (sign-off, TT), and idle standard-cell power from 4.94 mW to
3.94 mW. The SRAM macros draw the same.

Release 1.3 is the 1.6 GHz grade of the function of 1.1, implemented again from synthesis. Its layout
is run S4 and its views are in ``views/g1600/``. For release 1.3, read those views in place of the
others. The abstract is again the drop-in of 1.1, which ``make g1600-dropin-check`` compares pin by pin,
so the outline, pin, reset and supply sections below hold for 1.3 as they stand.

What changes for the chip:

* The clocks. ``clk`` runs at 625 ps and ``csr_clk`` at 1,250 ps, still divided by two from ``clk``
  with its rising edges on every other rising edge of ``clk``, and the same 20 ps of pin skew is
  allowed between them. The port budgets outside the block keep their values in picoseconds.
* The latency stays 21 cycles, which is 13.1 ns at 625 ps against 14.9 ns at 709 ps, and the limit of
  24 cycles is 15.0 ns (*Occlusion Blender Interface*, section Measured figures).
* The Liberty models come from a new layout, so the top must be timed again with them. At a load of
  4 fF the largest changes against 1.2 are below (``scripts/views/compare_models.py``). The scan outputs'
  drivers now stand at their pins, which shortens their clock-to-output, and ``scan_in[11]`` asks for
  more hold time in return for its buffer at the pin.

===========================  ==========================  ==========================  ==========================
Arc                          SS                          TT                          FF
===========================  ==========================  ==========================  ==========================
Clock tree path, ``clk``     +20.3 ps                    +15.7 ps                    +12.9 ps
Setup of an input            -75.5 ps (``out_tready``)   -53.2 ps (``rnd_tvalid``)   -40.8 ps (``rnd_tvalid``)
Hold of an input             +61.7 ps (``scan_in[11]``)  +42.0 ps (``scan_in[11]``)  +29.9 ps (``scan_in[11]``)
Clock to output              -181.5 ps (``scan_out``)    -128.1 ps (``scan_out``)    -100.2 ps (``scan_out``)
Minimum period, ``csr_clk``  +91.3 ps                    +63.7 ps                    +50.0 ps
Cell area                    20,377.56 to 20,863.03 um2
===========================  ==========================  ==========================  ==========================

* Power. Standard-cell power at the sustained workload is 57.53 mW at 625 ps (sign-off, TT, run S4),
  against 48.73 mW for 1.2 at 709 ps, and idle standard-cell power 4.77 mW against 3.94 mW. The SRAM
  macros draw 58.02 mW on the instance table at 625 ps, an estimate from their typical-only views, and
  static IR drop is 0.82% on VDD and 1.03% on VSS, within 3%.


Release 1.4 is the block that the chip tapes out at 1.41 GHz: the function of 1.1 at 709 ps, laid out
again from the netlist of 1.2 with spare cells for later fixes. Its layout is run K5 and its views are
in ``views/spare/``. For release 1.4, read those views in place of the others. The abstract is again the
drop-in of 1.1, which ``make spare-dropin-check`` compares pin by pin, so the outline, pin, reset and
supply sections below hold for 1.4 as they stand, as do the clocks and budgets of 1.2.

What changes for the chip:

* Spare cells. 138 islands of 21 cells (two scan flops and 19 gates, inverters, a buffer and a tie-high
  and tie-low pair) sit on a grid over the standard-cell area, no point of it more than 10 um from an
  island. Their inputs are tied, their outputs open, and the flops are on no clock and no chain, so they
  are on no timed path and draw 0.003 mW of leakage. Every instance is named ``spare_<island>_<cell>``
  (*Release 1.4: spare cells for metal-only fixes*, in ``runs/spare.rst``).
* Metal-only fixes. A later fix may change signal wires and vias on M1 to M7 alone. It keeps every cell
  of the block, spares and fill included, in its place and orientation, and the power straps on M8 and
  M9, so the base layers and the top two metals of 1.4 serve the fixed block. The fix's own netlist
  is proved equal to its RTL and delivered with new views.
* The Liberty models come from a new layout, so the top must be timed again with them. At a load of
  4 fF the largest changes against 1.2 are below (``scripts/views/compare_models.py``). The scan
  outputs' drivers stand at their pins, which shortens their clock-to-output, and ``scan_in[11]`` asks
  for more hold time in return for its buffer at the pin.

===========================  ==========================  ==========================  ==========================
Arc                          SS                          TT                          FF
===========================  ==========================  ==========================  ==========================
Clock tree path, ``clk``     +29.0 ps                    +18.7 ps                    +12.1 ps
Setup of an input            -72.0 ps (``scan_in[11]``)  -48.6 ps (``scan_in[11]``)  -34.5 ps (``scan_in[11]``)
Hold of an input             +64.1 ps (``scan_in[11]``)  +43.5 ps (``scan_in[11]``)  +33.1 ps (``scan_in[10]``)
Clock to output              -125.5 ps (``scan_out``)    -91.4 ps (``scan_out``)     -73.1 ps (``scan_out``)
Minimum period, ``csr_clk``  +192.3 ps (871.2 ps)        +140.5 ps                   +105.2 ps
Cell area                    20,377.56 to 20,921.89 um2
===========================  ==========================  ==========================  ==========================

* Power. Standard-cell power at the sustained workload is 49.30 mW (sign-off, TT, run K5) against
  48.73 mW for 1.2, within the 49.5 mW of both, and idle standard-cell power 3.91 mW against 3.94 mW.
  The spares add only their leakage. Static IR drop is 0.72% on VDD and 0.94% on VSS, within 3%.

Release 1.4.1 is release 1.4 with ECO 2, made in the metal layers of its routed layout (run K5). Its
layout is run W1 and its views are in ``views/eco2/``. For release 1.4.1, read those views in place of
the others. Every cell of 1.4, fill and spares included, keeps its place, size and orientation, and the
outline, pins, pin order and supply straps are those of 1.4, which ``make eco2-dropin-check`` compares pin
by pin. The sections below hold for 1.4.1 as they hold for 1.4 (*ECO 2: a stripe-done flag in STATUS*,
in ``runs/eco2.rst``).

What changes for the chip:

* The masks. The fix changes wires and vias on M2 to M7 and V1 to V6 alone. M1, V7, V8, M8, M9 and every
  base layer are those of 1.4, so a chip revision from 1.4 to 1.4.1 needs the masks of those twelve
  layers alone.
* STATUS bit 4, ``stripe_done``. It is set at the edge at which ``busy`` falls at the end of a stripe
  and cleared by a write of 1 under the rules of the error flags, and bits 31 to 5 read 0 (*Occlusion
  Blender Interface*, sections Registers and Where requests meet). Firmware polls this flag rather than
  ``busy``, and what it learns from the flag is given in *Occlusion Blender Specification*, section
  Stream join and stripe control.
* The scan chains. Three spare flops join chains 12, 13 and 15, so those chains grow by one flop and
  change their parity. ``make eco2-scan-check`` shifted all 16 chains of the netlist of W1 with the chain
  list that the ECO wrote, and each gave its length and parity:

  ==========================  ===============  ==============================  ==============================
  Chains                      Clock            1.4 (run K5)                    1.4.1 (run W1)
  ==========================  ===============  ==============================  ==============================
  0, 4 to 11, 14              ``clk``          984, true                       984, true
  1, 2, 3                     ``clk``          983, inverted                   983, inverted
  12, 13                      ``clk``          983, inverted                   984, true
  15                          ``csr_clk``      482, true                       483, inverted
  ==========================  ===============  ==============================  ==============================

  The test program's chain lengths and expected data at ``scan_out[12]``, ``scan_out[13]`` and
  ``scan_out[15]`` change accordingly; no scan port and no scan output driver changes.
* The Liberty models are made again from W1. At a load of 4 fF the largest changes against 1.4 are
  below (``scripts/views/compare_models.py``); the cell area is the same, 20,921.89 um2.

  ===========================  ===========================  ===========================  ===========================
  Arc                          SS                           TT                           FF
  ===========================  ===========================  ===========================  ===========================
  Clock tree path, ``clk``     +0.10 ps                     +0.08 ps                     +0.06 ps
  Setup of an input            -2.54 ps (``scan_in[4]``)    -1.76 ps (``scan_in[8]``)    -1.19 ps (``scan_in[8]``)
  Hold of an input             +2.80 ps (``scan_in[8]``)    +1.94 ps (``scan_in[8]``)    +1.32 ps (``scan_in[4]``)
  Clock to output              +2.93 ps (``scan_out[10]``)  +1.86 ps (``scan_out[10]``)  +1.62 ps (``scan_out[10]``)
  Minimum period, ``csr_clk``  +1.97 ps                     +1.32 ps                     +2.28 ps
  ===========================  ===========================  ===========================  ===========================

  The hand-off SDCs count the port budgets from the register nearest the mean clock arrival, which is
  another register in W1, so the delay values of the ``clk`` ports move by 3.6 ps there and those of the
  ``csr_clk`` ports by 0.3 ps, while the budgets stay.
* Power. Standard-cell power at the sustained workload is 49.31 mW (sign-off, TT, run W1) against
  49.30 mW for 1.4, within 49.5 mW, and idle standard-cell power 3.92 mW against 3.91 mW. Static IR drop
  is 0.72% on VDD and 0.94% on VSS, as in 1.4.

Release 1.5 has the function of 1.4.1 with two repairs at the stripe start, laid out again from
synthesis with the settings of 1.4 (*Release 1.5: the stripe start repaired*, in ``runs/eco3.rst``). Its
layout is run N1 and its views are in ``views/eco3/``. For release 1.5, read those views in place of the
others. The abstract is the drop-in of 1.4, which ``make eco3-dropin-check`` compares pin by pin, so the
outline, pin, reset and supply sections below hold for 1.5 as they stand, as do the clocks and budgets of
1.4. Its 138 spare islands are those of 1.4 in kind and place, and a later metal-only fix of 1.5 follows
the rules given for 1.4.

What changes for the chip:

* The stream handshake. Between stripes ``cam_tready`` and ``rnd_tready`` stay low until a beat is
  presented, and a first beat (``tuser`` set) waits at its port until the other input presents one too
  (*Occlusion Blender Interface*, section Handshakes). Both sources must hold a presented beat valid
  and unchanged until it is accepted, as AXI4-Stream requires. A source that is stopped must be reset
  with the core before the streams start again, because a first beat may be waiting at its port. Inside
  a stripe the handshake is that of 1.4.
* The settings copy. A stripe runs with exactly the copy from which its start was decided, also when
  the register file is reset at a stripe start (*Occlusion Blender Specification*, section Stream join
  and stripe control). Firmware writes the settings and CTRL.enable as before.
* The masks. 1.5 is a new layout, so every layer changes. The chip revision from 1.4.1 needs a full
  mask set.
* The scan chains. The chains are stitched again. ``make eco3-scan-check`` shifted all 16 chains of the
  netlist of N1 with its chain list, and each gave its length and parity:

  ==========================  ===============  ==============================  ==============================
  Chains                      Clock            1.4.1 (run W1)                  1.5 (run N1)
  ==========================  ===============  ==============================  ==============================
  0, 4, 6 to 11, 14           ``clk``          984, true                       984, true
  1, 2, 3                     ``clk``          983, inverted                   984, true
  5                           ``clk``          984, true                       985, inverted
  12, 13                      ``clk``          984, true                       984, true
  15                          ``csr_clk``      483, inverted                   483, inverted
  ==========================  ===============  ==============================  ==============================

  The test program's chain lengths and expected data change with them.
* The Liberty models come from a new layout, so the top must be timed again with them. At a load of
  4 fF the largest changes against 1.4.1 are below (``scripts/views/compare_models.py``). ``cam_tuser``
  now also reaches the rendered input's ``tready`` register, which raises its setup time, and it stays
  within the camera's budget.

  ===========================  ===========================  ===========================  ===========================
  Arc                          SS                           TT                           FF
  ===========================  ===========================  ===========================  ===========================
  Clock tree, ``csr_clk``      -23.33 ps                    -16.69 ps                    -13.42 ps
  Setup of an input            +101.40 ps (``cam_tuser``)   +73.94 ps (``cam_tuser``)    +62.94 ps (``cam_tuser``)
  Hold of an input             -56.56 ps (``rst_n``)        -37.51 ps (``rst_n``)        -31.76 ps (``rst_n``)
  Clock to output              -91.38 ps (``csr_rdata``)    -62.06 ps (``csr_rdata``)    -45.57 ps (``csr_rdata``)
  Minimum period, ``csr_clk``  -113.90 ps                   -81.23 ps                    -58.85 ps
  Cell area                    20,921.89 to 20,902.94 um2
  ===========================  ===========================  ===========================  ===========================

* Power. Standard-cell power at the sustained workload is 49.47 mW (sign-off, TT, run N1) against
  49.31 mW for 1.4.1, within 49.5 mW, and idle standard-cell power 4.06 mW against 3.92 mW. Static IR
  drop is 0.72% on VDD and 0.94% on VSS, as in 1.4.1.

Outline and orientation
=======================

=======================  ==========================================================
Item                     Value (run F2)
=======================  ==========================================================
Die                      225.18 x 150.12 um (33,804 um2), origin at the lower left
Core                     (3.24, 2.16) to (221.94, 147.96) um, 218.70 x 145.80 um
Orientation              R0 only
=======================  ==========================================================

The LEF gives the macro as ``CLASS BLOCK`` with ``FOREIGN occlusion_blender 0 0`` and no ``SYMMETRY``
statement. You must place it in R0, the only orientation in which the views were made and checked. A
mirrored or rotated block would also move the stream pins off the edges that *Occlusion Blender
Interface*, section Ports, assigns to them. Every layer from M1 to M9 is obstructed over the whole die
except where a pin or a supply strap is cut out, so the top routes nothing across the block.


Pins
====

The signal pins are 0.024 um wide and 0.084 um deep at the die edge. Positions are the pin centres
along their edge, from the LEF of run F2.

=================  ======================================  ====  ============  =====  ======================
Group              Ports                                   Pins  Edge          Layer  Position (um)
=================  ======================================  ====  ============  =====  ======================
camera stream      ``cam_*``                               84    west          M4     y 50.70 to 103.79
rendered stream    ``rnd_*``                               100   west          M4     y 46.19 to 57.04
output stream      ``out_*``                               52    east          M4     y 3.37 to 47.72
AXI4-Lite          ``csr_*`` without clock and reset       112   south         M5     x 104.46 to 161.68
clocks             ``clk``, ``csr_clk``                    2     south         M5     x 111.95, 144.01
resets             ``rst_n``, ``csr_rst_n``                2     south         M5     x 124.81, 134.12
scan               ``scan_en``, ``scan_in``, ``scan_out``  33    south         M5     x 104.08 to 164.36
supplies           ``VDD``, ``VSS``                        40    over the die  M9     straps, see Power
=================  ======================================  ====  ============  =====  ======================

That gives 184 pins on the west edge, 52 on the east edge and 149 on the south edge, 385 signal
pins in all, and none on the north edge. Between 50.70 and 57.04 um the two input streams are
interleaved, because the handshake pins of both sit there. The output stream uses only the southern
third of the east edge.

Fourteen AXI4-Lite inputs are not read by the logic: address bits 1 and 0 and the ``prot`` bits of
both address channels, and ``csr_wdata[31:28]``. They have no timing arcs in the models, and
neither has ``scan_en``, which the functional models hold at 0.


Clocks
======

The register clock ``csr_clk`` is ``clk`` divided by two outside the block, with its rising edges on
every other rising edge of ``clk``. The block has no synchronizer between the two, and values cross
between them in every core cycle (*Occlusion Blender Specification*, section Clocks). The top must
therefore deliver the rising edges of the two clocks to the block's pins within 20 ps of each other,
in either direction and at every corner. The constraints assume this and add 20 ps to the
uncertainty of every path between the clocks, which gives 41 ps for setup and 28 ps for hold on those
paths in both modes. In the shift mode both pins run at 10 ns with the same alignment, so
``csr_clk`` is not divided there.

Inside the block the two trees reach the registers that cross between the clocks 7.4 ps apart at SS
and 6.3 ps apart at FF, ``csr_clk`` being the later (``make check-static``, run F2). That share is
the block's own and is not part of your 20 ps.

The insertion delays below are read from the clock pins of the Liberty models of run F2, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, rising edge, at a 0 ps transition at the
pin. At a 20 ps transition each arc is 4 to 6 ps longer. The mean arrival at the registers comes
from the sign-off run on F2.

========================================  =========  =========  =========
Figure (ps)                               SS         TT         FF
========================================  =========  =========  =========
``clk``, min clock tree path              161.7      116.6      91.8
``clk``, max clock tree path              260.0      195.2      159.2
``clk``, mean arrival at registers        249.1      182.7      145.4
``csr_clk``, min clock tree path          232.6      171.0      135.4
``csr_clk``, max clock tree path          246.2      181.2      143.8
``csr_clk``, mean arrival at registers    244.2      179.4      141.9
========================================  =========  =========  =========

The ``clk`` pin presents 8.4 fF and the ``csr_clk`` pin 0.8 fF at SS. The clock tree paths in the
models are nominal, so the top's own derates apply to them. The models' other properties are given
in *Occlusion blender block views*, section Timing models.


Resets
======

``rst_n`` belongs to ``clk`` and ``csr_rst_n`` to ``csr_clk``. Both are synchronous, so the domain's
clock must run while its reset is held. Each acts on its own domain alone, and you can assert either
one without the other. When a domain is in reset and what each reset clears are given in *Occlusion
Blender Specification*, section Resets, and what happens to transfers, flags and stripes around a
reset in *Occlusion Blender Interface*, section Where requests meet.

The documents set no minimum length for either reset. The testbench holds both resets low for 13
core cycles at the start, and later ``rst_n`` for 10 and 20 core cycles and ``csr_rst_n`` for 6
register-clock cycles.


Port timing
===========

Each budget below is the part of the clock period that the logic outside the block may use. It
applies as the maximum input delay and the maximum output delay of every port of its interface,
counted from the mean clock arrival at the block's registers. The minimum delay of every port is 0.

=====================  ==================================================  ===========  ==================
Interface              Ports                                               Clock        Budget
=====================  ==================================================  ===========  ==================
camera stream          ``cam_*``                                           ``clk``      285 of 709 ps
rendered stream        ``rnd_*``                                           ``clk``      355 of 709 ps
output stream          ``out_*``                                           ``clk``      320 of 709 ps
AXI4-Lite              ``csr_*`` except ``csr_clk``                        ``csr_clk``  780 of 1,418 ps
core reset             ``rst_n``                                           ``clk``      355 ps
core scan chains       ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``  ``clk``      355 ps in, 320 out
register scan chain    ``scan_in[15]``, ``scan_out[15]``                   ``csr_clk``  355 ps in, 320 out
shift mode             every port                                          both         3.0 of 10 ns
=====================  ==================================================  ===========  ==================

``rst_n`` is held to the rendered stream's budget, and the scan ports of the functional mode to the
rendered budget on inputs and the output budget on outputs. The hand-off SDC gives each delay
against the clock at the block's own pin with a reference register's arrival added, at SS for
``-max`` and at FF for ``-min``. The camera inputs, for example, carry ``-max`` 524.9 ps, which is
the 285 ps budget plus 239.9 ps of ``clk`` arrival at SS.

The margins below are what the top sees with the views. They were read from the context timing of
``make views-check`` on run F2, which times the macro from its LEF and Liberty in an empty top with
the drivers, loads and delays of the functional hand-off SDC. The worst slack of each interface was taken
over its ports, in ps, at SS for setup and at FF for hold. Hold slack is the margin left beyond the
minimum delay of 0 and the 8 ps hold uncertainty that the SDC already holds.

=====================  ============  ============  =============  =============
Interface              Input setup   Input hold    Output setup   Output hold
=====================  ============  ============  =============  =============
camera stream          +59.0         +22.3         +129.0         +78.9
rendered stream        +50.9         +21.8         +82.9          +71.7
output stream          +48.0         +29.5         +139.2         +24.1
AXI4-Lite              +331.7        +16.8         +431.0         +17.4
core reset             +147.1        +23.1         none           none
scan                   +96.0         +22.5         +98.5          +30.5
=====================  ============  ============  =============  =============

The worst input hold is therefore +16.8 ps (``csr_wdata[2]``) and the worst output hold +17.4 ps
(``csr_arready``), both at FF. The stream ports leave at least +21.8 ps (``rnd_tdata[29]``), and the
tightest setup is on ``out_tready`` (+48.0 ps) and the ``tvalid`` inputs. The models carry no clock
reconvergence credit, so the top reads up to 32.8 ps less slack on an output at SS and 14.7 ps less
at FF than the block's own timing. The sign-off run on F2, which times the flat block, gives
+35.6 ps of output hold at FF on ``csr_arready``. The context timing covers the functional mode. In
the shift mode every port has the same minimum delay of 0, and the block's own timing gives the same
hold slacks at the ports as in func.

Inside the block the sign-off run on F2 gives +27.7 ps of setup slack at SS and +14.0 ps of hold
slack at FF in the functional mode, and +6.63 ns of setup slack in the shift mode. Paths through
the SRAMs are estimates, because the SRAMs' timing views are typical only and are derated by 10%
each way.


Power
=====

Supply pins
-----------

In the LEF of run F2 the block's supply pins are its M9 straps, 20 for ``VDD`` and 20 for ``VSS``, which
run north to south from y = 2.151 to 147.969 um. Each strap is 1.6 um wide, and the two nets alternate
5.4 um apart, so a ``VDD`` and ``VSS`` pair repeats every 10.8 um (``flow/pdn.tcl``). The first ``VSS``
strap lies at x = 7.44 to 9.04 um, the first ``VDD`` strap at 12.84 to 14.44 um, and the last ``VDD``
strap at 218.04 to 219.64 um. You must connect the chip's supply to every strap.

Static drop
-----------

The specification limits the static drop to 3% of each rail, with 1.5 mW assumed for each SRAM
macro. The block takes half of that, 1.5% (10.5 mV at 0.70 V), for the drop from its M9 pins to its
cells and macros. The chip's grid adds its own drop from the bumps to those pins on top, so it must
stay within the other 1.5%.

=====================  ==================================  ===============================
Rail                   Worst static drop (run F2)          Where
=====================  ==================================  ===============================
``VDD``                0.72% (5.01 mV), estimate            line-buffer SRAM, north row
``VSS``                0.94% (6.59 mV), estimate            line-buffer SRAM, north row
=====================  ==================================  ===============================

These figures come from the sign-off run on F2, a static analysis with an ideal supply on each of
the 20 strap shapes of each net. They rest on the SRAMs' typical-only power views and the assumed
1.5 mW a macro, so they are estimates.

Power at the workload
---------------------

The sign-off run on F2 reports power at TT (0.70 V, 25 C) over the busy window of the testbench's
workload run (269.8 to 919.2 ns, both input streams valid and the output ready).

===========================================  =========  ================================
Part                                         mW         Basis
===========================================  =========  ================================
Standard cells                               55.09      cell views at TT
of which the clock network                   10.54      cell views at TT
of which registers                           27.30      cell views at TT
of which combinational cells                 17.25      cell views at TT
SRAM macros, their own views                 51.35      typical-only views, estimate
SRAM macros, 1.5 mW assumed for each of 13   19.50      assumed figure, estimate
Total                                        125.94     estimate
===========================================  =========  ================================

The sign-off run gives the macros 70.85 mW, which is their typical views' figure for the workload
plus the assumed 1.5 mW each. The activity comes from a simulation without cell delays, so glitch
power is left out. The energy of the busy window is 81.8 nJ over 649.4 ns.

Performance and idle power
==========================

=================================  ===============  ===========  =====================================
Figure                             Limit            Measured     Run
=================================  ===============  ===========  =====================================
Latency                            at most 24       21 cycles    testbench workload in the sign-off
                                                                 run on F2 (RTL) and in
                                                                 ``make power-check`` (netlist of F2)
Throughput                         at least 1.0     1.000        same
Idle share of busy cell power      at most 14%      8.97%        ``make power-check``, run F2
=================================  ===============  ===========  =====================================

Latency and throughput are defined in *Occlusion Blender Specification*, section Pipeline. The idle
power ratio compares the standard-cell power of the workload's idle window (both clocks running,
both input streams idle) with that of its busy window, on the routed netlist of run F2 at TT. It
measured 55.06 mW busy and 4.94 mW idle. The macros are left out of the ratio.


Scan
====

Every flip-flop is a scan flip-flop, stitched into 16 chains in the layout after the first global
placement. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low, so the RTL and the
synthesized netlist have no chains. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``.

=============  ===============  ======================  ================
Chains         Clock            Flip-flops (run F2)     Data at the end
=============  ===============  ======================  ================
0 to 9         ``clk``          984                     true
10 to 14       ``clk``          983                     inverted
15             ``csr_clk``      482                     true
=============  ===============  ======================  ================

Chain 15 holds the ``csr_clk`` registers alone, so no chain mixes the clocks, and its ports are
timed on ``csr_clk``. The scan flip-flops have an inverted output only, so the data inverts from
cell to cell, and a chain of odd length delivers the complement of what was shifted in.
``make scan-check`` shifted 2,224 cycles through all 16 chains of the routed netlist of run F2 with
both clocks running, and every chain gave its expected length and parity.

Shift runs at 100 MHz, 10 ns on both clock pins, with ``scan_en`` at 1 and 3.0 ns of the period
outside the block on every port. ``scan_en`` drives a buffer tree to every scan enable and to the
test enable of every clock gate, so with ``scan_en`` high every gate is open. You must hold
``scan_en`` at 0 in operation. Capture uses the functional clocks and is not a separate timing mode.
The chain order is not among the views. The layout flow writes it to ``scan_chains.txt`` with its
results.


Views and how they are made
===========================

``make handoff`` writes every file below to ``build/handoff/`` from the final layout (``FINAL_DIR``,
by default the ECO stage's results) and lists each with its size and sha256 in
``build/handoff/manifest.txt``. ``make views`` copies the LEF, the Liberty models and the SDC files
into ``views/``, where they are committed. ``make views-check`` compares the views with the final
layout, the RTL and the documents, and times the macro from its views in an empty top against the
block's flat timing. Its figures are kept in the run record *Hand-off views*.

=================================  ==============  ======================================================
File                               Folder          Contents
=================================  ==============  ======================================================
``occlusion_blender.lef``          ``views/``      abstract: size, signal pins, ``VDD`` and ``VSS`` on
                                                   M9, obstructions on M1 to M9
``occlusion_blender_ss.lib``       ``views/``      timing model of the func mode at SS (0.63 V, 100 C)
``occlusion_blender_tt.lib``       ``views/``      timing model of the func mode at TT (0.70 V, 25 C)
``occlusion_blender_ff.lib``       ``views/``      timing model of the func mode at FF (0.77 V, 0 C)
``occlusion_blender_func.sdc``     ``views/``      clocks, uncertainties, ``scan_en`` at 0, port
                                                   drivers and loads, derates, port delays
``occlusion_blender_shift.sdc``    ``views/``      the same for the shift mode, ``scan_en`` at 1
``occlusion_blender.gds``          build only      layout, a copy of the final GDS
``occlusion_blender_*.spef``       build only      parasitics at SS, TT and FF (equal, because ASAP7
                                                   has one set of extraction rules)
``occlusion_blender.v``            build only      routed netlist, logic cells only
``occlusion_blender_physical.v``   build only      routed netlist with fill, tap and decap cells and
                                                   their supply pins
=================================  ==============  ======================================================

The GDS, the SPEF files and the netlists are too large to commit and are made again by
``make handoff``. The models describe the functional mode only, and none of the views carries
antenna figures.


Open points
===========

The SRAMs' timing and power views exist at the typical corner only, so every figure above that involves
the macros is an estimate until slow and fast views exist. The models describe the functional mode
only. Nothing else is open: the release run of the sign-off command on the final layout and the
project's own checks are recorded in the run record *Whole sign-off runs*, and ``make equiv`` proves
the routed netlist of run F2 equal to the RTL.
