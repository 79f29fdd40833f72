===========================
Occlusion Blender Interface
===========================

The occlusion blender takes camera pixels and rendered pixels on two
AXI4-Stream inputs and returns blended pixels on an AXI4-Stream output,
all three on the core clock ``clk``. Its tables and settings are written
through an AXI4-Lite slave on the register clock ``csr_clk``. This
document gives what you see at the ports and registers, and what happens
where requests meet. The computation itself, the stripe geometry, the
resets and the latency and throughput definitions are in *Occlusion
Blender Specification*.


Ports
=====

The ports are listed in the order of the module header. A budget is the
part of the clock period used by the logic outside the block, applied as
the input or output delay of every port of that interface in both
directions. The minimum delay is 0. In the shift mode every port has
3.0 ns of the 10 ns period instead.

====================  ====  =====  ===========  =====  ==========
Port                  Dir   Width  Clock        Edge   Budget
====================  ====  =====  ===========  =====  ==========
``clk``               in    1      (709 ps)     south
``rst_n``             in    1      ``clk``      south  355 ps
``csr_clk``           in    1      (1,418 ps)   south
``csr_rst_n``         in    1      ``csr_clk``  south  780 ps
``cam_tvalid``        in    1      ``clk``      west   285 ps
``cam_tready``        out   1      ``clk``      west   285 ps
``cam_tlast``         in    1      ``clk``      west   285 ps
``cam_tuser``         in    1      ``clk``      west   285 ps
``cam_tdata``         in    80     ``clk``      west   285 ps
``rnd_tvalid``        in    1      ``clk``      west   355 ps
``rnd_tready``        out   1      ``clk``      west   355 ps
``rnd_tlast``         in    1      ``clk``      west   355 ps
``rnd_tuser``         in    1      ``clk``      west   355 ps
``rnd_tdata``         in    96     ``clk``      west   355 ps
``out_tvalid``        out   1      ``clk``      east   320 ps
``out_tlast``         out   1      ``clk``      east   320 ps
``out_tuser``         out   1      ``clk``      east   320 ps
``out_tready``        in    1      ``clk``      east   320 ps
``out_tdata``         out   48     ``clk``      east   320 ps
``csr_awvalid``       in    1      ``csr_clk``  south  780 ps
``csr_awready``       out   1      ``csr_clk``  south  780 ps
``csr_awaddr``        in    12     ``csr_clk``  south  780 ps
``csr_awprot``        in    3      ``csr_clk``  south  780 ps
``csr_wvalid``        in    1      ``csr_clk``  south  780 ps
``csr_wready``        out   1      ``csr_clk``  south  780 ps
``csr_wdata``         in    32     ``csr_clk``  south  780 ps
``csr_wstrb``         in    4      ``csr_clk``  south  780 ps
``csr_bvalid``        out   1      ``csr_clk``  south  780 ps
``csr_bready``        in    1      ``csr_clk``  south  780 ps
``csr_bresp``         out   2      ``csr_clk``  south  780 ps
``csr_arvalid``       in    1      ``csr_clk``  south  780 ps
``csr_arready``       out   1      ``csr_clk``  south  780 ps
``csr_araddr``        in    12     ``csr_clk``  south  780 ps
``csr_arprot``        in    3      ``csr_clk``  south  780 ps
``csr_rvalid``        out   1      ``csr_clk``  south  780 ps
``csr_rready``        in    1      ``csr_clk``  south  780 ps
``csr_rdata``         out   32     ``csr_clk``  south  780 ps
``csr_rresp``         out   2      ``csr_clk``  south  780 ps
``scan_en``           in    1      ``clk``      south  355 ps
``scan_in``           in    16     per chain    south  355 ps
``scan_out``          out   16     per chain    south  320 ps
====================  ====  =====  ===========  =====  ==========

The clock periods in the table are those of every release but 1.3. Release
1.3, the 1.6 GHz grade, runs ``clk`` at 625 ps and ``csr_clk`` at
1,250 ps, with the same budgets in picoseconds and the same pins. The two
clocks, their phase and the skew allowed between their pins are described
in *Occlusion Blender Specification*, section Clocks. The scan
ports are used in the shift mode only, and the ports of each chain belong
to the clock of that chain. In the RTL ``scan_in`` is unread and
``scan_out`` is tied low, and the chains are stitched in the layout. You
must hold ``scan_en`` at 0 in operation.


Streams
=======

Pixel formats
-------------

Bit 0 is the least significant bit. Pixel 0, the left and even column, is
in the low half of every beat.

==========  ======  ================================  =====================
Stream      Pixel   Fields                            Beat
==========  ======  ================================  =====================
camera      40 bit  R [7:0], G [15:8], B [23:16],     pixel 0 [39:0],
                    depth [39:24]                     pixel 1 [79:40]
rendered    48 bit  R [7:0], G [15:8], B [23:16],     pixel 0 [47:0],
                    A [31:24], depth [47:32]          pixel 1 [95:48]
output      24 bit  R [7:0], G [15:8], B [23:16]      pixel 0 [23:0],
                                                      pixel 1 [47:24]
==========  ======  ================================  =====================

Depths are unsigned millimetres, and a camera depth of 0 means no
measurement. From release 1.1 (ECO 1) a camera depth of 65,535 also means
no measurement, because it marks a depth beyond the camera's range. A
rendered depth of 65,535 is an ordinary depth. The rendered colour is
premultiplied by its alpha.

Handshakes
----------

Each input has its own two-entry skid buffer and a registered ``tready``.
At every edge ``tready`` is set high when the buffer holds fewer than two
beats after that edge. It therefore falls only when the buffer is full,
and it stays high while the core takes a beat every cycle. The two inputs
can stall independently, because the core takes a pair only when both
buffers hold a beat.

From release 1.5 that rule holds inside a stripe. Between stripes, as
*Occlusion Blender Specification*, section Stream join and stripe
control, defines them, an input accepts only a beat that it has seen
waiting at its port in the cycle before, and only while its buffer holds
fewer than two beats after that edge. A beat without ``tuser`` is then
accepted, one every second cycle at most, and the core discards it as
that section gives. A beat with ``tuser`` waits until the other input,
also between stripes, presents one too and both buffers have room. Both
``tready`` then rise, so that the two first beats are accepted at one
edge, at the earliest the second edge after the later of the two was
presented, and from that edge each input follows the rule above. Each
source must therefore keep a presented beat valid and unchanged until it
is accepted, as AXI4-Stream requires.

On the inputs ``tuser`` marks the first beat of a stripe and ``tlast`` the
last beat of a row. The core finds the start of a stripe by ``tuser`` and
then counts beats and rows by GEOMETRY. Inside a stripe the flags are
only checked, and a mismatch sets an error flag in STATUS.

The output carries the visible pixels of each stripe in raster order,
``row_beats - 4`` beats for each of ``rows - 4`` rows. ``out_tuser`` is
set on the first output beat of a stripe and ``out_tlast`` on the last
output beat of each row. ``out_tready`` acts on the output FIFO only.


Registers
=========

The register file is addressed by 12-bit byte addresses, and address bits
[1:0] are ignored. Every register is 32 bits wide. Bits that no field uses
read 0, and writes to them are ignored.

=================  ===============  ======  ============  =============
Offset             Register         Access  Reset value   Fields
=================  ===============  ======  ============  =============
0x000              CTRL             RW      0x0000_0000   ``enable``
0x004              STATUS           R, W1C  0x0000_0000   ``busy``,
                                                          error flags,
                                                          ``stripe_done``
0x008              GEOMETRY         RW      0x0A04_0100   ``row_beats``,
                                                          ``rows``
0x00C              DEPTH            RW      0x0000_0000   ``bias``,
                                                          ``conf_shift``
0x010              FILTER           RW      0x0000_0000   ``range_shift``,
                                                          thresholds
0x040 to 0x0A0     SPATIAL[0:24]    RW      0x0000_0000   weight
0x100 to 0x13C     RANGE[0:15]      RW      0x0000_0000   weight
=================  ===============  ======  ============  =============

SPATIAL[k] is at 0x040 + 4k and RANGE[k] at 0x100 + 4k. Every other
offset is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 64

   * - Register
     - Field
     - Bits
     - Meaning
   * - CTRL
     - ``enable``
     - 0
     - The core takes beats only while set. It reaches the core through
       the settings copy, so a change during a stripe takes effect when the
       stripe ends.
   * - STATUS
     - ``busy``
     - 0
     - Read only. Set at the core edge that takes the stripe's first pair
       from the skid buffers. Cleared at the edge after the handshake of the
       stripe's last output beat, or, for a stripe without output, at the
       stripe end given in *Occlusion Blender Specification*, section Stream
       join and stripe control.
   * - STATUS
     - ``pair_error``
     - 1
     - Set at the edge that takes a pair inside a stripe on which the two
       inputs differ in ``tlast`` or ``tuser``. Write 1 to clear.
   * - STATUS
     - ``geometry_error``
     - 2
     - Set at the edge that takes a pair whose camera ``tlast`` or ``tuser``
       disagrees with its position by GEOMETRY. Write 1 to clear.
   * - STATUS
     - ``dropped``
     - 3
     - Set at the edge at which an input discards a beat without ``tuser``
       between stripes. Write 1 to clear.
   * - STATUS
     - ``stripe_done``
     - 4
     - From release 1.4.1 (ECO 2). Set at the ``clk`` edge at which ``busy``
       falls at the end of a stripe, so a read that sees ``busy`` low after a
       stripe also sees the flag. Write 1 to clear, with the rules of the
       error flags. In releases 1.0 to 1.4 the bit reads 0 and a write to it
       does nothing.
   * - GEOMETRY
     - ``row_beats``
     - 8:0
     - Beats a row, apron included. A write below 5 stores 5 and a write
       above 256 stores 256. Reset value 256.
   * - GEOMETRY
     - ``rows``
     - 27:16
     - Rows a stripe, apron included. A write of 0 stores 1. Reset value
       2,564.
   * - DEPTH
     - ``bias``
     - 15:0
     - Depth bias in millimetres, two's complement.
   * - DEPTH
     - ``conf_shift``
     - 19:16
     - Right shift of the depth difference, 0 to 15.
   * - FILTER
     - ``range_shift``
     - 2:0
     - Right shift of a tap's colour difference before the range lookup.
   * - FILTER
     - ``fg_threshold``
     - 11:8
     - Lowest confidence of a foreground tap.
   * - FILTER
     - ``bg_threshold``
     - 19:16
     - Highest confidence of a background tap.
   * - SPATIAL[k]
     - weight
     - 7:0
     - Spatial weight of tap ``k``, row-major from the top left, ``k = 12``
       at the centre.
   * - RANGE[k]
     - weight
     - 7:0
     - Range weight for range index ``k``.

GEOMETRY is clamped after the byte strobes have merged the write data
into the old value, so a write of one byte can also move a field into
range. Reads return the stored values, so a clamped GEOMETRY field reads
back as stored. The error flags, ``stripe_done`` and ``busy`` are held in the
core's clock domain and read as levels. They are cleared by the core reset, not
by the register-file reset, which holds the clear requests low. Bits 31:5 of
STATUS read 0.

AXI4-Lite behaviour
-------------------

* ``awprot`` and ``arprot`` are ignored.
* A byte lane whose ``wstrb`` bit is 0 is not written. Clearing a STATUS
  flag needs ``wstrb[0]`` and the flag's data bit set: bits 1 to 3 for the
  error flags, bit 4 for ``stripe_done``. Each flag is cleared on its own, so
  a write of 0x10 leaves the error flags as they are.
* A mapped offset answers OKAY (``2'b00``). A read of an unmapped offset
  returns 0 with SLVERR (``2'b10``), and a write to one is dropped with
  SLVERR.
* ``awready`` and ``wready`` are registered. Each is high while its
  one-entry holding register is empty and no B response is pending, so the
  address and the data are taken independently and in either order. The
  write is performed at the ``csr_clk`` edge after the cycle in which both
  are held, and ``bvalid`` rises with it and holds until ``bready``. No new
  address or data is taken before the B handshake.
* ``arready`` is registered and high while no read is pending. The read is
  performed, and its data sampled, at the ``csr_clk`` edge after the AR
  handshake. ``rvalid`` rises with it and holds until ``rready``, and no
  new address is taken before the R handshake.
* A read of STATUS returns the flags and ``busy`` as they stand just before
  the edge at which the read is performed.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - An error and a write-1-to-clear of the same flag
     - The write raises a clear request that is high for exactly one
       ``csr_clk`` cycle (two core cycles) and low before any later
       request. The core clears the flag only in the first core cycle of
       the request, found as a rising edge in its own domain. An error in
       that cycle wins and the flag stays set. An error in the second core
       cycle sets the flag again after the clear. In both cases the flag
       reads 1 afterwards.
   * - A STATUS read around a clear
     - A read performed at the edge of the clearing write returns the flag
       before the clear. A read performed at any later edge sees it
       cleared, unless a new error or stripe end has set it again.
   * - A stripe end and a write-1-to-clear of ``stripe_done``
     - As for the error flags: the core clears the flag only in the first
       core cycle of the request. A stripe end in that cycle wins and the
       flag stays set; a stripe end in the second core cycle sets it again
       after the clear. In both cases the flag reads 1 afterwards.
   * - A stripe end in the core cycle before the clearing write is performed
     - The flag sets at the edge at which the write is performed, and the
       clear removes it one core cycle later. A read performed at that edge
       returns ``busy`` 1 (it samples before the edge) and ``stripe_done`` 0,
       and a read at any later edge returns ``busy`` 0 and ``stripe_done`` 0,
       so no read sees that stripe end. Firmware therefore clears only a flag
       that it has read as 1, as for the error flags.
   * - A register-file reset and the STATUS flags
     - The flags and ``busy`` keep their values. The reset holds the clear
       requests low, so a clearing write that the reset abandons before it
       is performed clears nothing; a request already raised reaches the
       core and clears as usual. A clearing write performed at the edge at
       which the reset state begins still clears.
   * - A write and a read of one address performed at one ``csr_clk`` edge
     - The read returns the value before the write.
   * - A settings write and a stripe
     - A write performed while a stripe is in progress applies from the
       next stripe on. A write whose B response you have received before
       the first beat of a stripe is presented at the inputs applies to
       that stripe. Between those two points the order is free, and the
       stripe uses either the old or the new value of that register.
   * - CTRL.enable cleared during a stripe
     - The stripe finishes, because ``enable`` is part of the settings
       copy. From its end the core takes and discards nothing, so the skid
       buffers fill and both ``tready`` fall.
   * - The two inputs disagree in framing
     - ``pair_error`` or ``geometry_error`` is set as the Registers table
       states. The stripe goes on by GEOMETRY and its output is computed
       from the pairs as taken. After it ends, each input discards beats
       without ``tuser`` on its own and sets ``dropped``, and the next
       stripe starts when both heads carry ``tuser``. The block cannot tell
       one stripe from another, so a beat lost on one input can leave the
       inputs a stripe apart from then on, with no further flag. To realign,
       stop both streams, reset the core together with both sources and
       restart both at the same stripe. From release 1.5 a first beat can
       wait at a port, and a source may withdraw a presented beat only in
       its own reset.
   * - Beats without ``tuser`` while no stripe is in progress
     - Each input discards them independently and sets ``dropped``, as
       long as the settings copy has ``enable`` set. From release 1.5 an
       input between stripes accepts them one every second cycle at most
       (section Handshakes).
   * - One input pauses
     - The other input's skid buffer fills and its ``tready`` falls. Pairs
       are taken again when both buffers hold a beat. The data do not
       change.
   * - Backpressure on the output
     - The output FIFO fills. Without credit the core takes no pair, the
       skid buffers fill and both ``tready`` fall. The pipeline itself
       never stalls, and no beat is lost or changed.
   * - A core reset in mid-traffic
     - The block behaves as *Occlusion Blender Specification*, section
       Resets, describes. The stripe in progress and the beats in the
       output FIFO are lost. After the reset the rest of the interrupted
       stripe is discarded with ``dropped`` set until both inputs present
       ``tuser``. From release 1.5 the first beats of a stripe are accepted
       on both inputs at one edge, so the reset loses them on both inputs
       or on neither, and the first stripe that both inputs send whole
       after it is blended correctly. In releases 1.0 to 1.4.1 a first beat
       that waits in one skid buffer alone is lost, and every later stripe
       then blends the camera beats of one stripe with the rendered beats
       of another.
   * - A register-file reset in mid-traffic
     - A write or read that has not been answered is abandoned without a
       response. The core finishes its stripe with its settings copy. From
       release 1.5, a stripe that starts before the register file's
       registers reset runs with the old settings. Once they have been reset
       for two core cycles, no stripe starts until CTRL.enable is written
       again. A stripe that starts in between runs with the old settings or
       waits, and it never mixes old and reset values. In releases 1.0 to
       1.4.1 a stripe that starts in between can run with a mix of old and
       reset values.
   * - The first access after a reset ends
     - The domain's ready outputs rise once it has left reset. A transfer
       offered in the first cycle that its ready is high is accepted and
       handled as any other. After a core reset a beat starts a stripe
       only when both heads carry ``tuser``. From release 1.5 the inputs
       are between stripes after a core reset, so ``cam_tready`` and
       ``rnd_tready`` rise as section Handshakes gives for that state:
       first beats presented on both inputs in the first cycle after the
       reset are accepted at the second edge after it. After a
       register-file reset an access sees the reset values.


Measured figures
================

The testbench measures these figures with the definitions of *Occlusion
Blender Specification*, section Pipeline, which also gives the latency
with one lane. Runs with output backpressure measure latency only for
beats that did not wait for ``out_tready``, and every run that measures
latency checks it against the limit. A beat waited for ``out_tready`` when
``out_tready`` was low at an edge between its input pair's handshake and
its own.

==========================  ==============  ==============  ==============
Figure                      Limit           Plan            Bench run
==========================  ==============  ==============  ==============
``latency_cycles``          at most 24      21, two lanes   workload
``pixels_per_lane_cycle``   at least 1.0    1.0             workload
idle power ratio            at most 14%     none            workload
==========================  ==============  ==============  ==============

The latency is counted in core cycles and is the same in both speed
grades. In time it is:

========  ===========  ==================  ==================
Grade     Releases     Latency             Latency limit
========  ===========  ==================  ==================
1.41 GHz  all but 1.3  21 cycles, 14.9 ns  24 cycles, 17.0 ns
1.6 GHz   1.3          21 cycles, 13.1 ns  24 cycles, 15.0 ns
========  ===========  ==================  ==================

The workload run keeps both inputs valid and the output ready, then runs
at least 1,500 idle cycles with the clocks running. It prints the start
and end of its busy and idle windows (``busy_start_ns``, ``busy_end_ns``,
``idle_start_ns``, ``idle_end_ns``), from which the idle power ratio is
taken. The measured values are kept with the run records.
