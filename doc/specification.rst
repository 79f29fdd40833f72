===============================
Occlusion Blender Specification
===============================

The occlusion blender mixes reprojected camera video with rendered content
for the passthrough view of a mixed-reality headset. For every camera pixel
it decides how confident it is that the real surface lies in front of the
virtual one, smooths that confidence with a 5x5 joint bilateral filter
guided by the camera colour, softens the result at object boundaries, and
blends camera and rendered colour with it. The block is a flat ASAP7 hard
macro (top module ``occlusion_blender``) that runs at 709 ps at the slow
corner and contains 13 SRAM macros. One instance serves both eyes, one
vertical stripe at a time.

This document describes what the block computes and how it is built. You
will find the ports, pixel formats and registers in *Occlusion Blender
Interface*.


Stripes
=======

Upstream logic cuts each eye image into vertical stripes and sends them
one after the other. A stripe has ``row_beats`` beats a row, which is
``2 * row_beats`` columns, and ``rows`` rows. Both counts include an apron
that upstream supplies: four columns on the left and right and two rows at
the top and bottom. Apron pixels are real neighbours, or the edge row or
column repeated at the image border. The block therefore never clamps a
window and needs no flush rows at the end of a stripe.

Column ``c`` of a row travels in beat ``c / 2`` of that row, with the even
column in pixel 0. The visible pixels are columns 4 to
``2 * row_beats - 5`` of rows 2 to ``rows - 3``, so a stripe produces
``row_beats - 4`` output beats a row for ``rows - 4`` rows, in raster
order. A stripe with ``rows`` of 4 or less is legal and produces no output.
The largest stripe is 256 beats (504 visible columns) by 4,095 rows, set by
the depth of the line-buffer macros and the width of the ``rows`` field.


Lanes
=====

The parameter ``LANES`` (1 or 2) sets how many centre pixels the block
filters in each core cycle. The planned value is 2, with which the block
takes one beat pair and produces one output beat every cycle. If you build
it with one lane, it takes a pair no sooner than two cycles after the one
before and holds the inputs off through their ``tready``. Each lane owns a
copy of the window, 25 tap units, the adder trees, the two dividers, the
class means and the blender, which is why the lane count is the main lever
on size.


Targets
=======

=================================  ==========================================
Target                             Value
=================================  ==========================================
Core clock ``clk``                 709 ps (1.41 GHz) at SS, 0.63 V, 100 C
Register clock ``csr_clk``         1,418 ps, divided from ``clk``
Clock uncertainty                  21 ps setup, 8 ps hold
Hold                               met at SS and FF
Scan shift                         10 ns on both clocks
Latency                            at most 24 core cycles
Throughput                         at least 1.0 pixel per lane per cycle
Static IR drop                     3% a rail, with 1.5 mW assumed a macro
SLVT cells                         at most 32% of cells, LVT unrestricted
Idle power                         at most 14% of the sustained figure
Routing layers                     signals M1 to M7, power M8 and M9
Outline                            1.5:1 at 63% starting utilization
=================================  ==========================================

The port budgets are listed with the ports in *Occlusion Blender
Interface*, section Ports. Idle power is the standard-cell power with both
clocks running and both input streams idle.


Function
========

All arithmetic is on integers and every value is unsigned unless stated
otherwise. The model and the RTL must agree bit for bit.

Confidence
----------

For every camera pixel the compare stage forms a 4-bit confidence from its
own depth and the depth of the rendered pixel at the same row and column.
A camera depth of 0 means that the camera has no measurement. From release
1.1 (ECO 1) a camera depth of 65,535 is treated the same way, because it
marks a depth beyond the camera's range. Such a pixel is invalid and its
confidence is 0. A camera depth of 65,534 and a rendered depth of 65,535
are ordinary depths. In release 1.0 only a camera depth of 0 is invalid.

::

   diff = depth_rnd - depth_cam - bias
   conf = clamp(diff >>> conf_shift, 0, 15)      if 0 < depth_cam < 65535
   conf = 0                                      if depth_cam == 0 or 65535

``bias`` is a 16-bit two's-complement value in millimetres, ``diff`` fits
in 18 signed bits, and ``>>>`` is an arithmetic shift (floor division by
``2**conf_shift``). A high confidence means that the real surface is in
front of the virtual one.

The compare stage clears a camera depth of 65,535 to 0 as the beat pair
enters the input register, so the line buffer holds such a pixel as one
without a measurement.

Filtered mask
-------------

Each lane filters one visible centre pixel ``c`` over its 25 taps
``t = (dy, dx)``, with ``dy`` and ``dx`` from -2 to 2. ``dy = -2`` is the
top, oldest row and ``dx = -2`` the leftmost column. The tap index is
``k = 5 * (dy + 2) + (dx + 2)``, so the table is row-major and ``k = 12``
is the centre, which counts as a tap.

::

   sad_t = |R_t - R_c| + |G_t - G_c| + |B_t - B_c|
   idx_t = min(sad_t >> range_shift, 15)
   w_t   = (spatial[k] * range[idx_t] + 128) >> 8     if tap t is valid
   w_t   = 0                                          if tap t is invalid
   W     = sum of w_t
   WC    = sum of w_t * conf_t
   mask  = floor((34 * WC + W) / (2 * W))             if W > 0
   mask  = 17 * conf_c                                if W == 0

The mask is ``17 * WC / W`` rounded half up, which scales the confidence
range 0 to 15 onto 0 to 255.

Alpha at boundaries
-------------------

The alpha estimator sorts the valid taps into two classes. A tap is
foreground when ``conf_t >= fg_threshold`` and background when
``conf_t <= bg_threshold``. Invalid taps belong to neither class. When
``fg_threshold <= bg_threshold``, a tap whose confidence lies between the
two belongs to both. For each class it
counts the taps (``n_fg``, ``n_bg``) and sums each colour channel
(``S_fg_R`` and so on).

::

   M_fg_X = floor(S_fg_X / n_fg)                     X in R, G, B, n_fg > 0
   M_bg_X = floor(S_bg_X / n_bg)                     X in R, G, B, n_bg > 0
   d_fg   = |R_c - M_fg_R| + |G_c - M_fg_G| + |B_c - M_fg_B|
   d_bg   = |R_c - M_bg_R| + |G_c - M_bg_G| + |B_c - M_bg_B|
   alpha  = floor((510 * d_bg + D) / (2 * D))        D = d_fg + d_bg

A pixel is a boundary pixel when ``n_fg > 0``, ``n_bg > 0`` and ``D > 0``.
Its blend factor ``m`` is then ``alpha``, which is ``255 * d_bg / D``
rounded half up. Every other pixel uses ``m = mask``. The case ``D = 0``
occurs when both class means equal the centre colour, for example in a
window of flat colour across a depth edge.

The means are floor divisions. The RTL forms them with a reciprocal
multiply, which must give ``floor(S / n)`` for every count ``n`` from 1 to
25 and every sum from 0 to 6,375.

Blend
-----

For each colour channel ``X``, ``cam`` is the camera value of the centre
pixel, and ``virt`` and ``a`` are the rendered colour and alpha of the
same pixel. The rendered colour is premultiplied.

::

   N     = 255 * m * cam + (255 - m) * (255 * virt + (255 - a) * cam)
   out_X = min(floor((2 * N + 65025) / 130050), 255)

This is ``m * cam + (1 - m) * (virt + (1 - a) * cam)`` with ``m`` and ``a``
in units of 1/255, rounded half up and saturated to 8 bits. The result can
exceed 255 only when a rendered channel is larger than its alpha.

Value ranges
------------

================================  ====================  ===============
Value                             Range                 Width
================================  ====================  ===============
``diff``                          -98,302 to 98,303     18 bits, signed
``conf``                          0 to 15               4 bits
``sad``, ``d_fg``, ``d_bg``       0 to 765              10 bits
``idx``                           0 to 15               4 bits
``w``                             0 to 254              8 bits
``W``                             0 to 6,350            13 bits
``WC``                            0 to 95,250           17 bits
``n_fg``, ``n_bg``                0 to 25               5 bits
``S_fg_X``, ``S_bg_X``            0 to 6,375            13 bits
``mask``, ``alpha``, ``m``        0 to 255              8 bits
``N``                             0 to 33,162,750       25 bits
================================  ====================  ===============


Stream join and stripe control
==============================

Each input stream enters through its own skid buffer of two entries, with
the ``tready`` rule given in *Occlusion Blender Interface*, section
Streams. The core takes a beat pair, popping both buffer heads into the
input register, when both heads hold a beat, the settings copy has
``enable`` set, and the output FIFO has credit. The two streams can
therefore arrive with independent bubbles.

Stripe start
   While no stripe is in progress and ``enable`` is set, each input
   discards its head beat if that beat has ``tuser`` low, and sets
   ``dropped`` in STATUS. The two inputs do this independently. When both
   heads hold a beat with ``tuser`` set, that pair is taken and the stripe
   starts. While ``enable`` is clear nothing is taken or discarded, so the
   buffers fill and ``tready`` falls.

   From release 1.5 the two inputs accept the first beats of a stripe at
   one edge. Between stripes an input leaves a beat with ``tuser`` set at
   its port until the other input, also between stripes, presents one too
   and both skid buffers have room (*Occlusion Blender Interface*, section
   Handshakes). This does not depend on ``enable``. An input is between
   stripes after a core reset, and from the edge at which it has accepted
   as many beats as GEOMETRY gives for the stripe in progress until it
   accepts the next first beat. A core reset therefore loses the first beats of a stripe on
   both inputs or on neither. In releases 1.0 to 1.4.1 a first beat that
   waits in one skid buffer alone is lost at a core reset, and the two
   inputs then stay a stripe apart.

Inside a stripe
   Pairs are taken by position. The core counts beats and rows from its
   settings copy and uses ``tlast`` and ``tuser`` only to check them. For
   the pair taken at row ``i``, beat ``j``, it sets ``pair_error`` when the
   two inputs differ in ``tlast`` or in ``tuser``, and ``geometry_error``
   when the camera ``tlast`` differs from ``j == row_beats - 1`` or the
   camera ``tuser`` differs from ``i == 0 and j == 0``. The stripe goes on
   by GEOMETRY in either case.

Stripe end
   After the last pair (row ``rows - 1``, beat ``row_beats - 1``) is taken,
   no pair is taken until the input, compare, buffer access and window
   stages are empty and the stripe's last output beat has left. The stripe
   then ends, ``busy`` falls and the settings copy reloads. A stripe
   without output ends once those stages are empty. From release 1.4.1
   (ECO 2) the edge at which ``busy`` falls also sets the sticky flag
   ``stripe_done`` in STATUS, so that firmware that polls STATUS sees that a
   stripe has ended since it last cleared the flag, even when the next
   stripe starts before its poll and ``busy`` was low for one ``csr_clk``
   cycle only. The flag does not count stripe ends. Releases 1.0 to 1.4
   have no such flag, and STATUS bit 4 reads 0 in them.

The output is therefore a function of the two input beat sequences and of
each stripe's settings alone. Bubbles and backpressure change when beats
move, never what they carry.

The settings copy holds CTRL.enable, GEOMETRY, DEPTH, FILTER, SPATIAL and
RANGE. The core loads it from the register file at the edge after every
core cycle in which no stripe is in progress and none starts, so the
first load after a stripe is at the edge after the one at which ``busy``
falls. A stripe can start only once the copy has loaded since the
previous stripe ended, and it holds the copy from the cycle in which it
starts to its end. A stripe therefore runs with exactly the copy from
which its start was decided. This holds from release 1.5. Releases 1.0 to
1.4.1 load the copy once more at the edge that takes the first pair. A register that you write during a stripe
therefore acts from the next stripe on.


Pipeline
========

The pipeline is fixed at 21 stages and never stalls inside. Input pairs
are admitted against credit in the output FIFO, so ``out_tready`` reaches
only the FIFO. The FIFO holds at least 24 output beats, counting the beats
in flight, which covers the 21 stages and the return of credit, so that a
stripe with the output always ready is never held off.

Cycle ``n`` below is the cycle after clock edge ``n``, where edge 0 is the
edge at which the later of the two input handshakes of a beat pair is
sampled. A row names the work whose results are loaded at edge ``n`` and
held in cycle ``n``. Each 8x8 product and each 25-input adder tree takes
two stages. Each divider forms its nine quotient bits, the rounding bit
included, in five stages, with one bit in the first stage and two in each
of the others.

=========  ==============  ====================================================
Cycle      Stage           Work
=========  ==============  ====================================================
1          input           beat pair and its beat position in the input
                           register
2          compare         confidence registered with the pixel
3          buffer access   write of this pair and reads of the four older rows
                           at one address, rendered pair written and centre
                           row read, read data valid
4          window          read data and the live pair shifted into each
                           lane's window copy, centre colour copied for each
                           tap row, rendered centre word held
5          difference      ``sad`` of every tap, class counts and channel sums
                           of each window row
6          range           range index and table lookup, invalid taps zeroed,
                           class counts and sums over the window
7 to 8     weight          spatial times range weight, class means begin
                           (reciprocal of each count in cycle 7, sums times
                           the reciprocal in cycle 8)
9          product         ``w * conf`` and the first level of the ``W`` tree,
                           class means
10 to 11   sum             ``W`` and ``WC`` trees and the test of ``W`` for 0,
                           class distances in cycle 10, alpha operands ``D``
                           and ``d_bg`` and the boundary test in cycle 11
12 to 16   normalize       mask divider, with the alpha divider beside it,
                           and the mask-free part of the blend in cycles 15
                           and 16 (``a * cam``, then the slope of the mask
                           term and ``255 * virt + (255 - a) * cam``)
17         select          both quotients rounded, ``m`` taken from ``alpha``
                           or the mask by the boundary test, with
                           ``17 * conf_c`` for a mask with ``W`` of 0
18 to 20   blend           slope times ``m`` and 255 times the mask-free term
                           (cycle 18), ``N`` with half the divisor added
                           (cycle 19), division by 65,025 and saturation
                           (cycle 20)
21         output          FIFO write with bypass to the output register
=========  ==============  ====================================================

From cycle 4 on the work is per lane. The lane registers its result at
edge 20 and the output register is loaded at edge 21, so ``out_tvalid`` is
high in cycle 21 when the FIFO is empty.

Latency
-------

The latency of an output pixel is counted from the beat pair that completes
its window to the cycle in which the pixel leaves. For the window whose
centre is at row ``r - 2``, column ``c``, the last pixel is the
bottom-right tap at row ``r``, column ``c + 2``, which arrives in the beat
pair of row ``r``, beat ``(c + 2) / 2``. Let ``t_in`` be the index of the
rising edge at which the later of that pair's two handshakes is sampled,
and ``t_out`` the index of the edge at which the output beat holding the
centre pixel is sampled with ``out_tvalid`` and ``out_tready`` high. Then

::

   latency = t_out - t_in - 1

Both pixels of an output beat share the latency of the beat. The limit is
24 cycles. The design uses 21 with two lanes, and the other 3 are held in
reserve for balancing stages from placed timing. With one lane the latency
is 22 to 24 cycles, 24 with both inputs always valid. The testbench reports
the largest latency over every output pixel of its workload run, the last
rows of each stripe included, as ``latency_cycles``.

Throughput
----------

Throughput is measured on a stripe that starts with the block idle, with
both inputs always valid and the output always ready:

::

   pixels_per_lane_cycle = P / LANES / (e_last - e_first + 1)

Here ``P`` is the number of pixels accepted at the camera input in the
stripe, and ``e_first`` and ``e_last`` are the edge indices of its first
and last accepted camera beat. The limit is at least 1.0. With two lanes
the core takes a pair every cycle, which gives exactly 1.0.


Memories
========

All 13 macros are single-port, with one address and one write enable. A
word holds two pixels, so 256 words hold a row of up to 512 pixels, and
the word address is the beat index within the row.

=======================  ===================  =====  ============  ==========================
Group                    Macro                Count  Size (um)     Word
=======================  ===================  =====  ============  ==========================
line buffer, low word    ``fakeram_256x64``   5      16.72 x 42.0  pixel 0, pixel 1 [19:0]
line buffer, high word   ``fakeram7_256x32``  5      8.36 x 42.0   pixel 1 [43:20]
rendered buffer          ``fakeram_256x64``   3      16.72 x 42.0  RGBA of pixels 0 and 1
=======================  ===================  =====  ============  ==========================

A line-buffer pixel is 44 bits: R in [7:0], G in [15:8], B in [23:16],
depth in [39:24] and confidence in [43:40]. The low word holds pixel 0 in
[43:0] and bits [19:0] of pixel 1 above it. The high word holds bits
[43:20] of pixel 1 in [23:0], and its bits [31:24] are written as 0. A
rendered word holds pixel 0 in [31:0] and pixel 1 in [63:32], each as R,
G, B and A from bit 0 up. The macros sit behind the wrappers
``sram_256x64`` and ``sram_256x32`` (ports ``clk``, ``ce``, ``we``,
``addr``, ``wdata``, ``rdata``), and a macro is enabled only in a cycle in
which it is accessed.

The line buffer holds five rows. At edge 3 one stage writes the incoming
pair into the current row and reads the same word from the four older
rows. The row written next is the oldest, the one that was read last. A
macro is therefore never read and written in the same cycle, even at a row
boundary, where the last write of a row and the first read of that row's
macros fall on different edges. The
read data pass through the row-rotation multiplexer straight into the
window registers. The window is five rows by ``LANES + 4`` columns and
shifts by ``LANES`` columns a cycle. Output starts once four rows are
stored. The rows not yet written at the start of a stripe feed only apron
centres, which produce no output.

The rendered buffer holds three rows. It writes the current row, reads the
row two behind it, which is the centre row of the window, and leaves the
third idle. A short delay aligns each rendered pixel with its lane's
centre, and it travels beside the centre down the pipeline.

The design never uses read data from a cycle without a read. The kit's
simulation models OR a write into the old word and return X when ``ce`` is
low, so the project's simulations use a correct model of the macros.

The macros' Liberty views exist at the typical corner only. They give
218 ps from clock to ``rd_out`` and 50 ps of setup and hold, and the
constraints add a 10% derate on them. Every timing figure that depends on
the macros is an estimate until slow and fast views exist.


Clocks
======

The core clock ``clk`` has a period of 709 ps. The register file runs on
``csr_clk`` at 1,418 ps, which is divided from ``clk`` outside the block
with its rising edges on every other rising edge of ``clk``. There is no
asynchronous crossing. The constraints create both clocks on their ports
with the rising edge at 0 and time the paths between them as ordinary
synchronous paths. Every such path gets one core cycle (709 ps), because
the nearest capture edge of the other clock lies at most one core cycle
after the launch.

Values cross between the clocks in every core cycle, because the settings
copy loads every register and the register file reads the error flags as
levels. The skew between the ``clk`` and ``csr_clk`` pins must therefore
stay within 20 ps in either direction at integration. The constraints add
these 20 ps to the setup and the hold uncertainty of every path between
the two clocks, which gives 41 ps for setup and 28 ps for hold on those
paths. Inside the block the two clock trees are balanced against each
other, with insertion delays within about 20 ps.

======  ============================  ===========  =========================
Mode    Clocks                        ``scan_en``  Use
======  ============================  ===========  =========================
func    709 ps and 1,418 ps           0            operation and capture
shift   10 ns on both                 1            scan shift
======  ============================  ===========  =========================

Capture uses the functional clocks and is not a separate timing mode. Both
modes are timed with 5% on-chip variation on cells and nets.

Speed grades
------------

Every release but 1.3 runs at the clocks above. Release 1.3 is the 1.6 GHz
grade of the function of 1.1, with ``clk`` at 625 ps and ``csr_clk`` at
1,250 ps, still divided by two from ``clk`` and synchronous to it. The
ports, pins, supplies and outline are those of 1.1, so the chip can take
either grade in the same place.

The pipeline of 1.3 is the one in section Pipeline, stage by stage, with
the same 21 stages, and the FIFO depth of 24 serves both grades. The
latency in cycles is therefore the same, and only its length in time
changes.

========  ===========  =======  ===========  ==================  ==================
Grade     Releases     ``clk``  ``csr_clk``  Latency             Latency limit
========  ===========  =======  ===========  ==================  ==================
1.41 GHz  all but 1.3  709 ps   1,418 ps     21 cycles, 14.9 ns  24 cycles, 17.0 ns
1.6 GHz   1.3          625 ps   1,250 ps     21 cycles, 13.1 ns  24 cycles, 15.0 ns
========  ===========  =======  ===========  ==================  ==================

The port budgets outside the block keep their values in picoseconds, so at
625 ps less time is left inside (section Timing margins). The settings
copy's crossings get one core cycle of 625 ps, and the same 20 ps of pin
skew is added to their uncertainty.


Resets
======

Both resets are synchronous and active low. Each reset input is registered
once and then fanned out through a duplicated second stage of registers. A
domain is in reset from the second cycle after its reset input falls to
the second cycle after it rises. Its ready and valid outputs are low from
the start of the first of these cycles, and its registers take their reset
values at the edge that ends it. A reset acts on its own domain only, and
no port accepts a transfer while the logic behind it is in reset.

Core reset (``rst_n``)
   ``cam_tready``, ``rnd_tready`` and ``out_tvalid`` are low. The skid
   buffers, the pipeline valid bits, the output FIFO, the stripe state and
   the error flags and ``stripe_done`` are cleared, and the stripe in
   progress is forgotten. From release 1.5 both inputs are then between
   stripes.
   The next stripe starts at the next pair of ``tuser`` beats, as any
   stripe does. The register file keeps its values, and AXI4-Lite accesses
   go on (STATUS reads 0 once these are cleared).

Register-file reset (``csr_rst_n``)
   ``csr_awready``, ``csr_wready``, ``csr_arready``, ``csr_bvalid`` and
   ``csr_rvalid`` are low, the registers return to their reset values and
   the clear requests are low. The core finishes the stripe in progress
   with its settings copy. Once the copy has loaded the reset values, in
   which ``enable`` is clear, no stripe starts until CTRL.enable is written
   again. The settings of a stripe that starts around the reset are given
   in *Occlusion Blender Interface*, section Where requests meet.


Clock gating and idle power
===========================

Every pipeline stage from the compare stage on has its own clock gate, one
for each lane from the window on. The gate cell is the kit's integrated
clock gate behind the wrapper ``clock_gate``, with ``scan_en`` on its test
enable. A gate's enable is the valid bit of the stage before it, taken
straight from a register on the free clock. The gates are placed near the
clock root, where they see the clock about 200 ps before the leaves do. An
enable derived from a stream's ``tvalid`` would arrive too late there, so
the valid bits, the skid buffers and the input register stay on the free
clock.

With both streams idle the gates stop nearly every register. The idle
power target compares the standard-cell power of the idle window of the
testbench's workload run (at least 1,500 cycles with clocks running) with
that of its busy window. The testbench prints the bounds of both windows
for the power analysis.

The SRAM clock pins join the register tree rather than a separate macro
tree. Registers on port paths are held within 30 ps of the mean clock
arrival.


Scan
====

Every flip-flop is a scan flip-flop of the SDFH type. These cells have an
inverted output only, so the chains invert from cell to cell. There are 16
chains, and one of them holds the ``csr_clk`` domain alone, so no chain
mixes the two clocks. The chains are stitched by location after the first
global placement, with the 15 core chains balanced in length. The
register file has only a few hundred flip-flops, so its chain is shorter
than the others. In the RTL ``scan_in`` is unread and ``scan_out`` is tied
low. ``scan_en`` drives a
buffer tree to every scan enable and every clock gate's test enable.


Floorplan
=========

The outline is a rectangle 1.5 times as wide as it is tall, sized for 63%
starting utilization of cells and macros over the core area. It was fixed
at RTL freeze from the synthesized area of the frozen RTL, as derived under
Sizes and margins: a core of 218.70 by 145.80 um inside a die of 225.18 by
150.12 um.

Macros
   The macros stand in two rows along the north and south core edges,
   within the west 60% of the core, in orientation R0 or MY only. The north
   row holds line-buffer rows 0 to 2 and rendered row 0. The south row
   holds line-buffer rows 3 and 4 and rendered rows 1 and 2. The two macros
   of a line-buffer row share one address and face each other across a pin
   channel of about 4 um. The macros have their pins on M4 along their
   west edge in R0, so the 64-bit macro is mirrored (MY) to turn its pins
   toward the channel, and the 32-bit macro stays in R0.

Logic
   The band between the macro rows holds the skid buffers and the compare
   stage at its west end, then the line-buffer control, the row
   multiplexer, the window copies and the rendered delay. The east half of
   the band takes the start of the lanes. Lane 0 fills the north half and
   lane 1 the south half of the east 40% of the core, running from the
   window copies in the west to the blender in the east. The output FIFO
   sits on the east edge.

Pins
   The camera and rendered streams enter on the west edge (184 pins) and
   the output stream leaves on the east edge (52 pins). AXI4-Lite, the
   clocks, the resets and scan sit near the centre of the south edge (149
   pins). Pins lie on signal layers below M8.

Blockages
   Placement blockages keep the pin channels and their mouths free of
   logic. The macros block M1 to M4 only, so their pins can also escape on
   M5 to M7 over them.

Layers
   Signals route on M1 to M7, and the router starts at M2. M8 and M9 carry
   only power.


Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps, which also reach the
macros' M4 supply pins, and an M8 and M9 mesh. The M9 straps are the
block's supply pins. With 1.5 mW assumed for each macro, the static drop
must stay within 3% on each rail. The limit covers the drop inside the
block from its M9 pins. The SoC grid above must budget its own drop
separately, because the two add. The SRAM power is an assumed figure, not
one taken from the macros' views, so the drop figure is an estimate.


Sizes and margins
=================

Area and outline
----------------

The first estimate is 80,000 placed instances with two lanes and about
45,000 with one. A lane is about 33,000 instances, and the shared logic (input,
compare, line-buffer control, window, rendered delay, register file, output
FIFO and scan) about 12,000. About 15,000 of the instances are flip-flops.
The first synthesis replaces these estimates, and ``LANES`` is then set to
the value that comes nearest 80,000.

====================================  ==================
Item                                  Area (um2)
====================================  ==================
15,000 scan flip-flops at 0.36 um2    5,400
65,000 other cells at 0.09 um2        5,850
8 macros of 16.72 x 42.0 um           5,618
5 macros of 8.36 x 42.0 um            1,756
Cells and macros                      18,624
Core at 63% utilization               29,560
====================================  ==================

At 1.5:1 that estimate gives a core of about 211 um by 141 um. The frozen
RTL replaces it. Its synthesized netlist has 76,862 cells and 15,237
flip-flops, which come to 12,494.8 um2 of cells once every flip-flop is a
scan flip-flop, beside 7,373.5 um2 of macros.

====================================  ==================
Item                                  Value
====================================  ==================
Cells, scan flip-flops included       12,494.8 um2
Macros                                7,373.5 um2
Core at 63% utilization               31,537 um2
Core at 1.5:1                         217.5 x 145.0 um
Core on the row and track grid        218.70 x 145.80 um
Die, with a 3.24 and 2.16 um margin   225.18 x 150.12 um
Utilization at the floorplan          62.3%
====================================  ==================

The core is rounded up to whole rows (0.27 um) and to the 2.16 um grid on
which the macros' M4 pins meet the routing tracks, so the floorplan starts
at 62.3%. Taps and port buffers bring placement to 63.5%. ``flow/floorplan.py``
derives these figures from the synthesized cell report and writes
``flow/outline.mk``.

The macro rows fit that core with room to spare. A line-buffer row with
its channel is 16.72 + 4 + 8.36 = 29.08 um wide, so the north row needs
104.0 um and the south row 91.6 um, against 131.2 um for the west 60% of
the core. The 42 um macros leave a band of about 62 um between the rows,
or about 60 um once their halos are kept free.

Timing margins
--------------

A core stage has 709 ps, less 21 ps of setup uncertainty and about 35 ps
of on-chip variation. The remainder covers the scan flip-flop, the wires
and the logic, and the stages are planned for about 560 ps of logic at SS
with LVT cells. The cycle table above follows from that budget. By
estimate, the compare stage together with the macro write, a
25-input tree and three quotient bits each take 810 to 980 ps, and
one-stage 8x8 products would need more SLVT cells than the 32% limit
allows. These figures are estimates until placed timing replaces them.

At the ports, the time left inside the block after the outside budget and
the setup uncertainty is, for both speed grades:

=========  ==============  ================  ================
Interface  Outside budget  Inside at 709 ps  Inside at 625 ps
=========  ==============  ================  ================
camera     285 ps          403 ps            319 ps
rendered   355 ps          333 ps            249 ps
output     320 ps          368 ps            284 ps
AXI4-Lite  780 ps          617 ps of 1,418   449 ps of 1,250
=========  ==============  ================  ================

A combinational join of the two input streams would leave only
709 - 285 - 355 - 21 = 48 ps, and nothing at 625 ps, which is why each
stream has its own skid buffer and registered ``tready``.

Load
----

At 1.41 GHz two lanes give 2.82 Gpixel/s. An eye of 2,560 columns takes
five full stripes and a sixth of 24 beats a row (40 visible columns), each
2,564 rows tall, which is 3,343,456 beat pairs an eye. Both eyes at 120 Hz
then need 802 million core cycles a second, a load of 57% with the few
cycles of each stripe end included. The block is idle for the other 43%,
which is why idle power has its own target. With one lane the same frame
takes twice the cycles, and 72 Hz gives a load of 68%.
